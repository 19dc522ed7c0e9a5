// APB bridge and BIST status pins

module htf_apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        bist_done,
  output logic        bist_fail,
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        core_rst_n,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic        acc_error,
  input  logic        core_bist_done,
  input  logic        core_bist_fail);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT_ACK,
    APB_RELEASE
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  apb_state_t  apb_state;
  core_state_t core_state;

  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        request_sync;

  logic        acknowledge;
  logic        acknowledge_sync;

  logic        bist_done_sync;

  // APB side

  // Take the core reset through a synchronizer of the APB side's own. Its
  // assertion clears the handshake, the answer and apb_pready together, so an
  // answer registered as the core reset falls is never presented, and its
  // release reaches them at an apb_clk edge. The access is then made again.
  logic handshake_rst_n;

  htf_reset_sync u_handshake_reset_sync (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n & core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (handshake_rst_n));

  htf_sync #(.RESET_VALUE(1'b0)) u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (handshake_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync));

  // mark an access that a core reset overlapped
  // A write open when the core reset starts completes after the reset
  // without reaching the core, so the registers keep their values after
  // reset. A read open then is made again after the reset, and an access
  // started later waits and is made after the reset.
  logic core_down;
  logic core_down_q;
  logic overlapped;

  htf_sync #(.RESET_VALUE(1'b1)) u_core_down_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (!handshake_rst_n),
    .q     (core_down));

  // keep whether an access was open at each of the last edges
  // The reset is seen two edges after the first edge that follows its fall,
  // one more in u_core_down_sync and one in core_down_q. The older entry is
  // the first edge's sample, which shows an access whose setup phase the host
  // began before the reset did. The access cannot complete in between,
  // because the reset holds apb_pready low.
  localparam int SEEN_EDGES = 2;

  logic [SEEN_EDGES-1:0] open_edges;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      open_edges <= '0;
    end else begin
      open_edges <= {open_edges[SEEN_EDGES-2:0], apb_psel && !(apb_penable && apb_pready)};
    end
  end

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      core_down_q <= 1'b1;
      overlapped  <= 1'b0;
    end else begin
      core_down_q <= core_down;
      if (!apb_psel || apb_pready) begin
        overlapped <= 1'b0;
      end else if (core_down && !core_down_q && open_edges[SEEN_EDGES-1]) begin
        overlapped <= 1'b1;
      end
    end
  end

  // run the request side of the handshake
  // The reset state is APB_RELEASE, so no request is loaded while either
  // reset holds the APB side.
  logic request_load;
  logic drop_load;
  logic answer_load;

  assign drop_load    = apb_state == APB_IDLE && apb_psel && overlapped && apb_pwrite;
  assign request_load = apb_state == APB_IDLE && apb_psel && !acknowledge_sync && !(overlapped && apb_pwrite);
  assign answer_load  = apb_state == APB_WAIT_ACK && acknowledge_sync && apb_psel && apb_penable;

  always_ff @(posedge apb_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      apb_state   <= APB_RELEASE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (request_load) begin
            request   <= 1'b1;
            apb_state <= APB_WAIT_ACK;
          end else if (drop_load) begin
            apb_pready <= 1'b1;
            apb_state  <= APB_RELEASE;
          end
        end
        APB_WAIT_ACK: begin
          if (answer_load) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= acc_error;
            apb_state   <= APB_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // hold the request
  // These registers have no reset: the core side may be loading them when
  // presetn falls, and they change only in APB_IDLE, while the request is low.
  logic request_clk;

  htf_clock_gate u_request_clock_gate (
    .clk         (apb_clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= apb_pwrite;
    request_addr  <= apb_paddr;
    request_wdata <= apb_pwdata;
  end

  // hold the read data for the APB
  logic answer_clk;

  htf_clock_gate u_answer_clock_gate (
    .clk         (apb_clk),
    .enable      (!handshake_rst_n || answer_load),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) apb_prdata <= '0;
    else            apb_prdata <= acc_rdata;
  end

  // core side

  htf_sync #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync));

  // take the access and acknowledge it
  // The register file holds its answer from acc_done until the next access,
  // which cannot start before this handshake ends, so the APB side samples
  // acc_rdata and acc_error directly.
  logic access_load;

  assign access_load = core_state == CORE_IDLE && request_sync;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state  <= CORE_IDLE;
      acc_valid   <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      acc_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (access_load) begin
            acc_valid  <= 1'b1;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (acc_done) begin
            acknowledge    <= 1'b1;
            core_state     <= CORE_ACK;
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            core_state  <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // copy the request into the core
  logic access_clk;

  htf_clock_gate u_access_clock_gate (
    .clk         (clk),
    .enable      (!core_rst_n || access_load),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acc_write <= 1'b0;
      acc_addr  <= '0;
      acc_wdata <= '0;
    end else begin
      acc_write <= request_write;
      acc_addr  <= request_addr;
      acc_wdata <= request_wdata;
    end
  end

  // BIST status pins

  htf_sync #(.RESET_VALUE(1'b0)) u_bist_done_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (core_bist_done),
    .q     (bist_done_sync));

  // The fail level is stable while the core's done is high, so it is sampled
  // directly when the synchronized done rises and both pins move together.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= bist_done_sync;
      if (!bist_done_sync) begin
        bist_fail <= 1'b0;
      end else if (!bist_done) begin
        bist_fail <= core_bist_fail;
      end
    end
  end

endmodule
