// March C- engine

module htf_march #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 16,
  parameter int PORTS     = 2,
  parameter int MACROS    = 3,
  parameter int READ_LATENCY = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          run,
  output logic                          done,
  output logic                          clock_enable,
  output logic                          bist_en,
  output logic                          a_men,
  output logic                          a_wen,
  output logic                          a_ren,
  output logic [ADDR_BITS-1:0]          a_addr,
  output logic [DATA_BITS-1:0]          a_din,
  output logic                          b_men,
  output logic                          b_wen,
  output logic                          b_ren,
  output logic [ADDR_BITS-1:0]          b_addr,
  output logic [DATA_BITS-1:0]          b_din,
  input  logic [MACROS*DATA_BITS-1:0]   a_dout,
  input  logic [MACROS*DATA_BITS-1:0]   b_dout,
  output logic [MACROS-1:0]             fail,
  output logic [MACROS*10-1:0]          fail_addr,
  output logic [31:0]                   cycles
);

  typedef enum logic [2:0] {
    IDLE,
    ENABLE_WAIT,
    SETTLE,
    MARCH,
    DRAIN,
    DISABLE_WAIT,
    FINISH,
    DONE
  } state_t;

  localparam logic [ADDR_BITS-1:0] LAST_ADDRESS = '1;
  localparam int                   LAST_PORT    = PORTS - 1;

  state_t                state;
  logic                  enable_state;
  logic [1:0]            enable_hold;
  logic [1:0]            wait_count;
  logic                  run_q;
  logic                  port;
  logic [2:0]            element;
  logic                  second_op;
  logic [ADDR_BITS-1:0]  address;

  // current operation
  logic                  op_write;
  logic                  op_data;
  logic                  element_two_ops;
  logic                  element_down;
  logic                  element_end;
  logic                  last_element;

  always_comb begin
    element_two_ops = (element != 3'd0) && (element != 3'd5);
    element_down    = (element == 3'd3) || (element == 3'd4);
    unique case (element)
      3'd0:    op_data = 1'b0;
      3'd1:    op_data = second_op;
      3'd2:    op_data = !second_op;
      3'd3:    op_data = second_op;
      3'd4:    op_data = !second_op;
      default: op_data = 1'b0;
    endcase
    op_write     = (element == 3'd0) || second_op;
    element_end  = (element_down ? (address == '0) : (address == LAST_ADDRESS))
                   && (second_op || !element_two_ops);
    last_element = element == 3'd5;
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      wait_count   <= '0;
      run_q        <= 1'b0;
      port         <= 1'b0;
      element      <= '0;
      second_op    <= 1'b0;
      address      <= '0;
      enable_state <= 1'b0;
      clock_enable <= 1'b0;
      done         <= 1'b0;
    end else begin
      run_q <= run;
      unique case (state)
        IDLE: begin
          if (run && !run_q) begin
            state        <= ENABLE_WAIT;
            wait_count   <= '0;
            clock_enable <= 1'b1;
          end
        end
        ENABLE_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            state      <= SETTLE;
            wait_count <= '0;
            enable_state <= 1'b1;
          end
        end
        SETTLE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            state     <= MARCH;
            port      <= 1'b0;
            element   <= '0;
            second_op <= 1'b0;
            address   <= '0;
          end
        end
        MARCH: begin
          if (element_two_ops) begin
            second_op <= !second_op;
          end
          if (element_two_ops && !second_op) begin
            address <= address;
          end else if (element_end) begin
            address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDRESS : '0;
          end else if (element_down) begin
            address <= address - 1'b1;
          end else begin
            address <= address + 1'b1;
          end
          if (element_end) begin
            element <= element + 3'd1;
            if (last_element) begin
              element <= '0;
              if (int'(port) == LAST_PORT) begin
                state      <= DRAIN;
                wait_count <= '0;
              end else begin
                port <= 1'b1;
              end
            end
          end
        end
        DRAIN: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            state      <= DISABLE_WAIT;
            wait_count <= '0;
            enable_state <= 1'b0;
          end
        end
        DISABLE_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            state        <= FINISH;
            clock_enable <= 1'b0;
          end
        end
        FINISH: begin
          state <= run ? DONE : IDLE;
          done  <= run;
        end
        DONE: begin
          if (!run) begin
            state <= IDLE;
            done  <= 1'b0;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // drive macro pins from registers, both ports share the address and data registers
  logic                 marching;
  logic [ADDR_BITS-1:0] pin_addr;
  logic                 pin_data;

  // Hold BIST_EN for two cycles after the engine drops it. A core reset clears
  // the engine and every enable at once, so without these unreset flops BIST_EN
  // would fall in the same instant as the enables, which the macro forbids.
  always_ff @(posedge clk) begin
    enable_hold[0] <= enable_state;
    enable_hold[1] <= enable_hold[0];
  end

  assign bist_en = enable_state | enable_hold[0] | enable_hold[1];

  assign marching = state == MARCH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men    <= 1'b0;
      a_wen    <= 1'b0;
      a_ren    <= 1'b0;
      b_men    <= 1'b0;
      b_wen    <= 1'b0;
      b_ren    <= 1'b0;
      pin_addr <= '0;
      pin_data <= 1'b0;
    end else begin
      a_men    <= marching && !port;
      a_wen    <= marching && !port && op_write;
      a_ren    <= marching && !port && !op_write;
      pin_addr <= address;
      pin_data <= op_data;

      // Load port B in every cycle even with one port, because synthesis
      // reads a flop that only ever takes its reset value as unknown.
      b_men    <= PORTS == 2 && marching && port;
      b_wen    <= PORTS == 2 && marching && port && op_write;
      b_ren    <= PORTS == 2 && marching && port && !op_write;
    end
  end

  assign a_addr = pin_addr;
  assign a_din  = {DATA_BITS{pin_data}};
  assign b_addr = (PORTS == 2) ? pin_addr : '0;
  assign b_din  = (PORTS == 2) ? {DATA_BITS{pin_data}} : '0;

  // A read drives its expected value on din, so the check takes it from there a cycle later.
  logic                 check_valid;
  logic                 check_port;
  logic                 check_data;
  logic [ADDR_BITS-1:0] check_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_port  <= 1'b0;
      check_data  <= 1'b0;
      check_addr  <= '0;
    end else begin
      check_valid <= a_ren || b_ren;
      check_port  <= b_ren;
      check_data  <= pin_data;
      check_addr  <= pin_addr;
    end
  end

  // Wait for read data registered outside the engine
  logic                 compare_valid;
  logic                 compare_port;
  logic                 compare_data;
  logic [ADDR_BITS-1:0] compare_addr;

  if (READ_LATENCY == 0) begin : g_direct
    assign compare_valid = check_valid;
    assign compare_port  = check_port;
    assign compare_data  = check_data;
    assign compare_addr  = check_addr;
  end else begin : g_delay
    logic                 delay_valid [READ_LATENCY];
    logic                 delay_port  [READ_LATENCY];
    logic                 delay_data  [READ_LATENCY];
    logic [ADDR_BITS-1:0] delay_addr  [READ_LATENCY];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < READ_LATENCY; i++) begin
          delay_valid[i] <= 1'b0;
          delay_port[i]  <= 1'b0;
          delay_data[i]  <= 1'b0;
          delay_addr[i]  <= '0;
        end
      end else begin
        delay_valid[0] <= check_valid;
        delay_port[0]  <= check_port;
        delay_data[0]  <= check_data;
        delay_addr[0]  <= check_addr;
        for (int i = 1; i < READ_LATENCY; i++) begin
          delay_valid[i] <= delay_valid[i - 1];
          delay_port[i]  <= delay_port[i - 1];
          delay_data[i]  <= delay_data[i - 1];
          delay_addr[i]  <= delay_addr[i - 1];
        end
      end
    end

    assign compare_valid = delay_valid[READ_LATENCY - 1];
    assign compare_port  = delay_port[READ_LATENCY - 1];
    assign compare_data  = delay_data[READ_LATENCY - 1];
    assign compare_addr  = delay_addr[READ_LATENCY - 1];
  end

  // compare each macro
  logic [MACROS-1:0] mismatch;

  for (genvar m = 0; m < MACROS; m++) begin : g_compare
    logic [DATA_BITS-1:0] read_data;

    assign read_data   = compare_port ? b_dout[m*DATA_BITS +: DATA_BITS] : a_dout[m*DATA_BITS +: DATA_BITS];
    assign mismatch[m] = compare_valid && (read_data != {DATA_BITS{compare_data}});

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail[m]              <= 1'b0;
        fail_addr[m*10 +: 10] <= '0;
      end else if (state == IDLE && run && !run_q) begin
        fail[m]              <= 1'b0;
        fail_addr[m*10 +: 10] <= '0;
      end else if (mismatch[m] && !fail[m]) begin
        fail[m]              <= 1'b1;
        fail_addr[m*10 +: 10] <= {compare_port, 9'(compare_addr)};
      end
    end
  end

  // run length
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= '0;
    end else if (state == IDLE && run && !run_q) begin
      cycles <= 32'd1;
    end else if (state != IDLE && state != DONE) begin
      cycles <= cycles + 32'd1;
    end
  end

endmodule
