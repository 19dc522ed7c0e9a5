// APB register file

module htf_regs #(
  parameter int LANES = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               acc_valid,
  input  logic               acc_write,
  input  logic [11:0]        acc_addr,
  input  logic [31:0]        acc_wdata,
  output logic               acc_done,
  output logic [31:0]        acc_rdata,
  output logic               acc_error,
  output logic               cfg_run,
  output logic [2:0]         cfg_x_threshold,
  output logic [2:0]         cfg_uv_threshold,
  output logic [12*16-1:0]   cfg_dz,
  output logic [12*16-1:0]   cfg_cq,
  output logic [12*16-1:0]   cfg_step,
  output logic [12*16-1:0]   cfg_win,
  output logic [12*16-1:0]   cfg_dzb,
  output logic [12*12-1:0]   cfg_scale,
  output logic               cfg_written,
  output logic               bist_start,
  output logic               counter_clear,
  input  logic               status_order,
  input  logic               status_bank_full,
  input  logic               status_mismatch,
  input  logic               status_running,
  input  logic               status_bist_busy,
  input  logic               status_x_overflow,
  input  logic               status_uv_overflow,
  input  logic               count_seed,
  input  logic               count_record,
  input  logic               count_read,
  input  logic               count_window,
  output logic [3:0]         lane_select,
  input  logic [31:0]        lane_count,
  input  logic               bist_done,
  input  logic               bist_fail,
  input  logic               bist_pending,
  input  logic               bist_running,
  input  logic [31:0]        bist_cycles,
  input  logic [16*32-1:0]   bist_result);

  localparam int HYPOTHESES = 4 * LANES;
  localparam int MACROS     = (4 + HYPOTHESES > 16) ? 16 : 4 + HYPOTHESES;
  localparam int LAYERS     = 12;

  localparam logic [31:0] ID_VALUE        = 32'h4854_4631;
  localparam logic [2:0]  X_THRESH_RESET  = 3'd4;
  localparam logic [2:0]  UV_THRESH_RESET = 3'd3;
  localparam logic [11:0] SCALE_RESET     = 12'h400;

  // lane_count is valid three cycles after lane_select moves, one spare added
  localparam logic [2:0]  LANE_WAIT = 3'd4;

  typedef enum logic [3:0] {
    REG_NONE,
    REG_ID,
    REG_CTRL,
    REG_STATUS,
    REG_THRESH,
    REG_BIST_CTRL,
    REG_BIST_STATUS,
    REG_BIST_CYCLES,
    REG_BIST_RESULT,
    REG_CNT_CTRL,
    REG_COUNTER,
    REG_LANE_HITS,
    REG_GEOM
  } reg_kind_t;

  // register state
  logic [2:0]  status_sticky;
  logic [1:0]  status_overflow;
  logic [15:0] geom_dz   [LAYERS];
  logic [15:0] geom_cq   [LAYERS];
  logic [15:0] geom_step [LAYERS];
  logic [11:0] geom_scale[LAYERS];
  logic [15:0] geom_win  [LAYERS];
  logic [15:0] geom_dzb  [6];
  logic [31:0] count_value[4];
  logic [2:0]  lane_wait;

  // decode
  reg_kind_t   kind;
  logic        writable;
  logic        configuration;
  logic [3:0]  index;
  logic [9:0]  geom_word;
  logic [3:0]  layer;
  logic [2:0]  field;
  logic        stereo_layer;
  logic [2:0]  stereo_index;
  logic        access_error;
  logic        write_ok;
  logic [31:0] read_value;
  logic [3:0]  count_increment;
  logic [1:0]  count_index;
  logic [15:0] wdata_high_unused;

  assign wdata_high_unused = acc_wdata[31:16];

  assign geom_word = acc_addr[11:2] - 10'h040;
  assign layer     = geom_word[6:3];
  assign field     = geom_word[2:0];

  // DZB is kept for the stereo layers alone
  // Layers 1, 2, 5, 6, 9 and 10 are the stereo layers, two in every four, and
  // an x layer's DZB reads 0 and takes writes without effect.
  assign stereo_layer = layer[0] != layer[1];
  assign stereo_index = {layer[3:2], 1'b0} + 3'(!layer[0]);

  // classify the address
  always_comb begin
    kind  = REG_NONE;
    index = acc_addr[5:2];
    if (acc_addr[1:0] == 2'b00) begin
      if (acc_addr[11:5] == 7'h00) begin
        case (acc_addr[4:2])
          3'd0: kind = REG_ID;
          3'd1: kind = REG_CTRL;
          3'd2: kind = REG_STATUS;
          3'd3: kind = REG_THRESH;
          3'd4: kind = REG_BIST_CTRL;
          3'd5: kind = REG_BIST_STATUS;
          3'd6: kind = REG_BIST_CYCLES;
          default: kind = REG_NONE;
        endcase
      end else if (acc_addr[11:7] == 5'h00) begin
        if (acc_addr[6:2] < 5'(8 + MACROS)) begin
          kind  = REG_BIST_RESULT;
          index = 4'(acc_addr[6:2] - 5'd8);
        end else if (acc_addr[6:2] == 5'h18) begin
          kind = REG_CNT_CTRL;
        end else if (acc_addr[6:2] >= 5'h19 && acc_addr[6:2] <= 5'h1D) begin
          kind  = REG_COUNTER;
          index = 4'(acc_addr[6:2] - 5'h19);
        end
      end else if (acc_addr[11:7] == 5'h01) begin
        if (acc_addr[6:2] < 5'(HYPOTHESES)) begin
          kind = REG_LANE_HITS;
        end
      end else if (acc_addr[11:8] != 4'h0 && geom_word[9:7] == 3'd0) begin
        if (layer < 4'(LAYERS) && field <= 3'd5) begin
          kind = REG_GEOM;
        end
      end
    end
  end

  // mark writable and configuration registers
  always_comb begin
    writable      = 1'b0;
    configuration = 1'b0;
    case (kind)
      REG_CTRL, REG_STATUS, REG_BIST_CTRL, REG_CNT_CTRL: begin
        writable = 1'b1;
      end
      REG_THRESH, REG_GEOM: begin
        writable      = 1'b1;
        configuration = 1'b1;
      end
      default: begin
        writable = 1'b0;
      end
    endcase
  end

  // refuse unlisted, read-only and locked configuration writes
  assign access_error = (kind == REG_NONE) || (acc_write && (!writable || (configuration && cfg_run)));
  assign write_ok     = acc_valid && acc_write && !access_error;

  // select the read value
  always_comb begin
    read_value = '0;
    case (kind)
      REG_ID:          read_value = ID_VALUE;
      REG_CTRL:        read_value = {31'd0, cfg_run};
      REG_STATUS:      read_value = {25'd0, status_overflow, status_bist_busy, status_running, status_sticky};
      REG_THRESH:      read_value = {25'd0, cfg_uv_threshold, 1'b0, cfg_x_threshold};
      REG_BIST_STATUS: read_value = {28'd0, bist_running, bist_pending, bist_fail, bist_done};
      REG_BIST_CYCLES: read_value = bist_cycles;
      REG_BIST_RESULT: read_value = bist_result[32*index +: 32];
      REG_COUNTER:     read_value = count_value[count_index];
      REG_GEOM: begin
        case (field)
          3'd0:    read_value = {16'd0, geom_dz[layer]};
          3'd1:    read_value = {16'd0, geom_cq[layer]};
          3'd2:    read_value = {16'd0, geom_step[layer]};
          3'd3:    read_value = {20'd0, geom_scale[layer]};
          3'd4:    read_value = {16'd0, geom_win[layer]};
          default: read_value = stereo_layer ? {16'd0, geom_dzb[stereo_index]} : 32'd0;
        endcase
      end
      default:         read_value = '0;
    endcase
  end

  // answer the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done    <= 1'b0;
      acc_error   <= 1'b0;
      lane_select <= '0;
      lane_wait   <= '0;
    end else begin
      acc_done <= 1'b0;
      if (acc_valid && kind == REG_LANE_HITS && !acc_write) begin
        lane_select <= acc_addr[5:2];
        lane_wait   <= LANE_WAIT;
      end else if (acc_valid) begin
        acc_done  <= 1'b1;
        acc_error <= access_error;
      end else if (lane_wait != 3'd0) begin
        lane_wait <= lane_wait - 3'd1;
        if (lane_wait == 3'd1) begin
          acc_done  <= 1'b1;
          acc_error <= 1'b0;
        end
      end
    end
  end

  // hold the answer
  // The gate opens for every access except a lane count request, whose
  // answer arrives later with the last cycle of lane_wait.
  logic answer_load;
  logic answer_clk;

  assign answer_load = acc_valid ? !(kind == REG_LANE_HITS && !acc_write) : lane_wait == 3'd1;

  htf_clock_gate u_answer_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || answer_load),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n)         acc_rdata <= '0;
    else if (acc_valid) acc_rdata <= acc_write ? 32'd0 : read_value;
    else                acc_rdata <= lane_count;
  end

  // control and strobes
  logic count_clear;

  assign count_clear = write_ok && kind == REG_CNT_CTRL && acc_wdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_run       <= 1'b0;
      cfg_written   <= 1'b0;
      bist_start    <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      cfg_written   <= write_ok && configuration;
      bist_start    <= write_ok && kind == REG_BIST_CTRL && acc_wdata[0];
      counter_clear <= count_clear;
      if (write_ok && kind == REG_CTRL) begin
        cfg_run <= acc_wdata[0];
      end
    end
  end

  // vote thresholds
  logic threshold_clk;

  htf_clock_gate u_threshold_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || (write_ok && kind == REG_THRESH)),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_x_threshold  <= X_THRESH_RESET;
      cfg_uv_threshold <= UV_THRESH_RESET;
    end else begin
      cfg_x_threshold  <= acc_wdata[2:0];
      cfg_uv_threshold <= acc_wdata[6:4];
    end
  end

  // sticky status, set wins over clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sticky <= '0;
    end else begin
      if (write_ok && kind == REG_STATUS) begin
        status_sticky <= (status_sticky & ~acc_wdata[2:0]) | {status_mismatch, status_bank_full, status_order};
      end else begin
        status_sticky <= status_sticky | {status_mismatch, status_bank_full, status_order};
      end
    end
  end

  // sticky overflow bits, added by ECO 1
  // STATUS [5] X_OVERFLOW and [6] UV_OVERFLOW are set in the cycle in which a
  // record with the flag is delivered, and cleared by a write of 1 as the
  // other sticky bits are; a set wins over a clear in one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_overflow <= '0;
    end else begin
      if (write_ok && kind == REG_STATUS) begin
        status_overflow <= (status_overflow & ~acc_wdata[6:5]) | {status_uv_overflow, status_x_overflow};
      end else begin
        status_overflow <= status_overflow | {status_uv_overflow, status_x_overflow};
      end
    end
  end

  // layer geometry, one clock gate for each word
  // Each word is clocked through its own gate in place of a load enable, which
  // the kit's flops lack. The gates open on scan_en, so that scan shifts every
  // word.
  logic geom_write;
  logic geom_reset;

  assign geom_write = write_ok && kind == REG_GEOM;

  // Keep the gates open in reset as well. A reset that is low from time zero
  // has no falling edge, and simulation applies it only at a clock edge.
  assign geom_reset = !rst_n;

  for (genvar l = 0; l < LAYERS; l++) begin : g_geom
    logic [4:0]  word_clk;
    logic [15:0] dz;
    logic [15:0] cq;
    logic [15:0] step;
    logic [11:0] scale;
    logic [15:0] win;

    for (genvar f = 0; f < 5; f++) begin : g_word
      htf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (geom_reset || (geom_write && layer == 4'(l) && field == 3'(f))),
        .test_enable (scan_en),
        .gated_clk   (word_clk[f])
      );
    end

    always_ff @(posedge word_clk[0] or negedge rst_n) begin
      if (!rst_n) dz <= '0;
      else        dz <= acc_wdata[15:0];
    end

    always_ff @(posedge word_clk[1] or negedge rst_n) begin
      if (!rst_n) cq <= '0;
      else        cq <= acc_wdata[15:0];
    end

    always_ff @(posedge word_clk[2] or negedge rst_n) begin
      if (!rst_n) step <= '0;
      else        step <= acc_wdata[15:0];
    end

    always_ff @(posedge word_clk[3] or negedge rst_n) begin
      if (!rst_n) scale <= SCALE_RESET;
      else        scale <= acc_wdata[11:0];
    end

    always_ff @(posedge word_clk[4] or negedge rst_n) begin
      if (!rst_n) win <= '0;
      else        win <= acc_wdata[15:0];
    end

    assign geom_dz[l]    = dz;
    assign geom_cq[l]    = cq;
    assign geom_step[l]  = step;
    assign geom_scale[l] = scale;
    assign geom_win[l]   = win;
  end

  // stereo DZB words
  for (genvar s = 0; s < 6; s++) begin : g_dzb
    logic        word_clk;
    logic [15:0] dzb;

    htf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (geom_reset || (geom_write && field == 3'd5 && stereo_layer && stereo_index == 3'(s))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) dzb <= '0;
      else        dzb <= acc_wdata[15:0];
    end

    assign geom_dzb[s] = dzb;
  end

  // flatten the geometry for the data path
  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      cfg_dz[16*l +: 16]    = geom_dz[l];
      cfg_cq[16*l +: 16]    = geom_cq[l];
      cfg_step[16*l +: 16]  = geom_step[l];
      cfg_scale[12*l +: 12] = geom_scale[l];
      cfg_win[16*l +: 16]   = geom_win[l];
      cfg_dzb[16*l +: 16]   = (l % 4 == 1 || l % 4 == 2) ? geom_dzb[2*(l/4) + l%4 - 1] : 16'd0;
    end
  end

  // count events, a clear wins over an increment in its cycle
  // A stream reads one hit every cycle from its first read to its last, so
  // CNT_STREAM and CNT_READS share one counter.
  assign count_index = (index[2:0] <= 3'd2) ? index[1:0] : 2'(index[2:0] - 3'd1);

  assign count_increment = {count_window, count_read, count_record, count_seed};

  // The counters keep their load enable. Behind a clock gate their
  // incrementers came out of synthesis as 32-bit ripple chains, which missed
  // the clock by 0.95 ns at global route.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        count_value[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (count_clear) begin
          count_value[c] <= '0;
        end else if (count_increment[c]) begin
          count_value[c] <= count_value[c] + 32'd1;
        end
      end
    end
  end

endmodule
