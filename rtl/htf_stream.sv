// X stream, hit broadcast and parameter bus

module htf_stream (
  input  logic              clk,
  input  logic              rst_n,

  // next seed from the seed path
  input  logic              launch,
  input  logic [6*10-1:0]   range_first,
  input  logic [6*10-1:0]   range_end,
  input  logic [6*16-1:0]   window_low,
  input  logic [6*16-1:0]   window_high,
  output logic [10:0]       reads_ahead,
  output logic              busy,

  // X bank
  output logic              x_read,
  output logic [8:0]        x_read_address,
  input  logic [15:0]       x_read_data,

  // hit broadcast
  output logic              bc_valid,
  output logic              bc_start,
  output logic              bc_eos,
  output logic [15:0]       bc_x,
  output logic [2:0]        bc_layer,
  output logic              bc_vote,

  // parameter bus sources
  input  logic              prm_request,
  input  logic [4:0]        prm_request_addr,
  input  logic [19:0]       prm_request_data,
  input  logic              counter_clear,
  input  logic              scrub_request,
  output logic              scrub_sent,
  input  logic              config_request,
  input  logic              config_allowed,
  output logic              config_busy,
  input  logic [2:0]        cfg_x_threshold,
  input  logic [12*16-1:0]  cfg_step,
  input  logic [12*12-1:0]  cfg_scale,

  // parameter bus
  output logic              prm_valid,
  output logic [4:0]        prm_addr,
  output logic [19:0]       prm_data,

  // counters
  output logic              count_read,
  output logic              count_window
);

  localparam int X_LAYER [6] = '{0, 3, 4, 7, 8, 11};

  // Cycles after the end-of-stream beat until the lanes have cast their
  // last votes and pk_busy shows the neighbour reads.
  localparam logic [3:0] SETTLE_CYCLES = 4'd12;

  // Size up the next seed
  logic [9:0]         next_first [6];
  logic [9:0]         next_end   [6];
  logic [5:0]         next_filled;
  logic [10:0]        next_total;
  logic [2:0]         next_layer;

  always_comb begin
    next_total = '0;
    next_layer = '0;
    for (int j = 0; j < 6; j++) begin
      next_first[j]  = range_first[10*j +: 10];
      next_end[j]    = range_end[10*j +: 10];
      next_filled[j] = next_end[j] > next_first[j];
      if (next_filled[j]) begin
        next_total = next_total + 11'(next_end[j] - next_first[j]);
      end
    end
    for (int j = 5; j >= 0; j--) begin
      if (next_filled[j]) begin
        next_layer = 3'(j);
      end
    end
  end

  // Take over the next seed
  // The seed path holds the ranges and windows until the next seed's lookup,
  // which comes after this stream's last window test, because a seed is
  // accepted only with at most 3 reads left. The stream reads them there
  // instead of keeping a copy.
  logic [9:0]         active_first [6];
  logic [9:0]         active_end   [6];
  logic [15:0]        active_low   [6];
  logic [15:0]        active_high  [6];
  logic [5:0]         active_filled;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      active_first[j] = next_first[j];
      active_end[j]   = next_end[j];
      active_low[j]   = window_low[16*j +: 16];
      active_high[j]  = window_high[16*j +: 16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_filled <= '0;
    end else if (launch) begin
      active_filled <= next_filled;
    end
  end

  // Find the next filled layer
  logic [2:0] layer_q;
  logic       later_found;
  logic [2:0] later_layer;

  always_comb begin
    later_found = 1'b0;
    later_layer = '0;
    for (int j = 5; j >= 0; j--) begin
      if (active_filled[j] && 3'(j) > layer_q) begin
        later_found = 1'b1;
        later_layer = 3'(j);
      end
    end
  end

  // Step through the read ranges, one read a cycle
  logic        read_q;
  logic [9:0]  address_q;
  logic [10:0] left_q;
  logic        eos_0;
  logic        last_in_layer;

  assign last_in_layer = address_q + 10'd1 >= active_end[layer_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q    <= 1'b0;
      address_q <= '0;
      layer_q   <= '0;
      left_q    <= '0;
      eos_0     <= 1'b0;
    end else begin
      eos_0 <= 1'b0;
      if (launch) begin
        read_q    <= next_total != 11'd0;
        address_q <= next_first[next_layer];
        layer_q   <= next_layer;
        left_q    <= (next_total != 11'd0) ? next_total - 11'd1 : 11'd0;
        eos_0     <= next_total == 11'd0;
      end else if (read_q) begin
        if (!last_in_layer) begin
          address_q <= address_q + 10'd1;
          left_q    <= left_q - 11'd1;
        end else if (later_found) begin
          address_q <= active_first[later_layer];
          layer_q   <= later_layer;
          left_q    <= left_q - 11'd1;
        end else begin
          read_q <= 1'b0;
          eos_0  <= 1'b1;
        end
      end
    end
  end

  assign x_read         = read_q;
  assign x_read_address = address_q[8:0];
  assign reads_ahead    = left_q + 11'(read_q);

  // Follow the reads to the launch register
  // A read placed here is sampled by the bank two edges later, and its data
  // is registered beside the bank one edge after that.
  logic       read_1;
  logic       read_2;
  logic       read_3;
  logic       start_1;
  logic       start_2;
  logic       start_3;
  logic       eos_1;
  logic       eos_2;
  logic       eos_3;
  logic [2:0] layer_1;
  logic [2:0] layer_2;
  logic [2:0] layer_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1  <= 1'b0;
      read_2  <= 1'b0;
      read_3  <= 1'b0;
      start_1 <= 1'b0;
      start_2 <= 1'b0;
      start_3 <= 1'b0;
      eos_1   <= 1'b0;
      eos_2   <= 1'b0;
      eos_3   <= 1'b0;
      layer_1 <= '0;
      layer_2 <= '0;
      layer_3 <= '0;
    end else begin
      read_1  <= read_q;
      read_2  <= read_1;
      read_3  <= read_2;
      start_1 <= launch;
      start_2 <= start_1;
      start_3 <= start_2;
      eos_1   <= eos_0;
      eos_2   <= eos_1;
      eos_3   <= eos_2;
      layer_1 <= layer_q;
      layer_2 <= layer_1;
      layer_3 <= layer_2;
    end
  end

  // Check the window
  logic in_window;

  assign in_window = x_read_data >= active_low[layer_3] && x_read_data <= active_high[layer_3];

  // Launch the broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_start <= 1'b0;
      bc_eos   <= 1'b0;
      bc_x     <= '0;
      bc_layer <= '0;
      bc_vote  <= 1'b0;
    end else begin
      bc_valid <= read_3;
      bc_start <= start_3;
      bc_eos   <= eos_3;
      bc_vote  <= read_3 && in_window;
      if (read_3) begin
        bc_x     <= x_read_data;
        bc_layer <= layer_3;
      end
    end
  end

  // Count reads and window hits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_read         <= 1'b0;
      count_window       <= 1'b0;
    end else begin
      count_read         <= read_q;
      count_window       <= read_3 && in_window;
    end
  end

  // Hold busy until the lanes have finished with the seed
  logic [3:0] settle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else if (bc_eos) begin
      settle_q <= SETTLE_CYCLES;
    end else if (settle_q != 4'd0) begin
      settle_q <= settle_q - 4'd1;
    end
  end

  assign busy = read_q || eos_0 || read_1 || read_2 || read_3 || start_1 || start_2 ||
                start_3 || eos_1 || eos_2 || eos_3 || bc_eos || settle_q != 4'd0;

  // Queue parameter bus commands
  logic       clear_pending;
  logic       scrub_pending;
  logic       config_pending;
  logic       config_sending;
  logic [3:0] config_index;
  logic       send_clear;
  logic       send_scrub;
  logic       send_config;

  assign send_clear  = !prm_request && clear_pending;
  assign send_scrub  = !prm_request && !clear_pending && scrub_pending;
  assign send_config = !prm_request && !clear_pending && !scrub_pending && config_sending;
  assign config_busy = config_pending || config_sending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending  <= 1'b0;
      scrub_pending  <= 1'b0;
      config_pending <= 1'b0;
      config_sending <= 1'b0;
      config_index   <= '0;
      scrub_sent     <= 1'b0;
    end else begin
      scrub_sent <= send_scrub;
      if (counter_clear) begin
        clear_pending <= 1'b1;
      end else if (send_clear) begin
        clear_pending <= 1'b0;
      end
      if (scrub_request) begin
        scrub_pending <= 1'b1;
      end else if (send_scrub) begin
        scrub_pending <= 1'b0;
      end
      if (config_request) begin
        config_pending <= 1'b1;
      end else if (config_pending && !config_sending && config_allowed) begin
        config_pending <= 1'b0;
        config_sending <= 1'b1;
        config_index   <= '0;
      end else if (send_config) begin
        config_index <= config_index + 4'd1;
        if (config_index == 4'd12) begin
          config_sending <= 1'b0;
        end
      end
    end
  end

  // Pick the configuration word
  logic [4:0]  config_addr;
  logic [19:0] config_data;

  always_comb begin
    config_addr = 5'd7;
    config_data = {17'd0, cfg_x_threshold};
    for (int j = 0; j < 6; j++) begin
      if (config_index == 4'(j + 1)) begin
        config_addr = 5'(8 + j);
        config_data = 20'($signed(cfg_step[16*X_LAYER[j] +: 16]));
      end
      if (config_index == 4'(j + 7)) begin
        config_addr = 5'(16 + j);
        config_data = {8'd0, cfg_scale[12*X_LAYER[j] +: 12]};
      end
    end
  end

  // Launch the parameter bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prm_valid <= 1'b0;
      prm_addr  <= '0;
      prm_data  <= '0;
    end else begin
      prm_valid <= prm_request || send_clear || send_scrub || send_config;
      if (prm_request) begin
        prm_addr <= prm_request_addr;
        prm_data <= prm_request_data;
      end else if (send_clear) begin
        prm_addr <= 5'd24;
        prm_data <= '0;
      end else if (send_scrub) begin
        prm_addr <= 5'd25;
        prm_data <= '0;
      end else if (send_config) begin
        prm_addr <= config_addr;
        prm_data <= config_data;
      end
    end
  end

endmodule
