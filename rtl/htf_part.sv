// Hypothesis partition

`ifndef HTF_LANES
`define HTF_LANES 3
`endif

module htf_part #(
  parameter int LANES = `HTF_LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            part_id,
  input  logic                  bc_valid,
  input  logic                  bc_start,
  input  logic                  bc_eos,
  input  logic [15:0]           bc_x,
  input  logic [2:0]            bc_layer,
  input  logic                  bc_vote,
  input  logic                  prm_valid,
  input  logic [4:0]            prm_addr,
  input  logic [19:0]           prm_data,
  input  logic [1:0]            prm_cnt_sel,
  output logic                  pk_valid,
  output logic                  pk_found,
  output logic [3:0]            pk_hyp,
  output logic [7:0]            pk_bin,
  output logic [2:0]            pk_layers,
  output logic [3:0]            pk_votes,
  output logic                  pk_overflow,
  output logic                  pk_busy,
  output logic [31:0]           pk_cnt,
  input  logic                  bist_run,
  output logic                  bist_done,
  output logic [LANES-1:0]      bist_fail,
  output logic [10*LANES-1:0]   bist_addr,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  // register the inputs at the edge
  logic        in_valid;
  logic        in_start;
  logic        in_eos;
  logic [15:0] in_x;
  logic [2:0]  in_layer;
  logic        in_vote;
  logic        prm_write;
  logic [4:0]  prm_address;
  logic [19:0] prm_value;
  logic [1:0]  count_select;
  logic        bist_request;
  logic [1:0]  partition_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid     <= 1'b0;
      in_start     <= 1'b0;
      in_eos       <= 1'b0;
      in_x         <= '0;
      in_layer     <= '0;
      in_vote      <= 1'b0;
      prm_write    <= 1'b0;
      prm_address  <= '0;
      prm_value    <= '0;
      count_select <= '0;
      bist_request <= 1'b0;
      partition_index <= '0;
    end else begin
      in_valid     <= bc_valid;
      in_start     <= bc_start;
      in_eos       <= bc_eos;
      in_x         <= bc_x;
      in_layer     <= bc_layer;
      in_vote      <= bc_vote;
      prm_write    <= prm_valid;
      prm_address  <= prm_addr;
      prm_value    <= prm_data;
      count_select <= prm_cnt_sel;
      bist_request <= bist_run;
      partition_index <= part_id;
    end
  end

  // parameters, shadow copies move to active at the start beat
  logic [6*20-1:0] shadow_base;
  logic [6*20-1:0] active_base;
  logic [5:0]      shadow_tag;
  logic [5:0]      active_tag;
  logic [2:0]      threshold;
  logic [6*12-1:0] scale;
  logic            count_clear;
  logic [2:0]      count_start;
  logic            scrub;
  logic            step_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_base <= '0;
      active_base <= '0;
      shadow_tag  <= '0;
      active_tag  <= '0;
      threshold   <= 3'd4;
      scale       <= {6{12'h400}};
      count_clear <= 1'b0;
      count_start <= '0;
      scrub       <= 1'b0;
    end else begin
      count_clear <= prm_write && (prm_address == 5'd24);
      scrub       <= prm_write && (prm_address == 5'd25);
      if (prm_write && prm_address == 5'd24) begin
        count_start <= prm_value[2:0];
      end
      if (prm_write) begin
        for (int j = 0; j < 6; j++) begin
          if (prm_address == 5'(j)) begin
            shadow_base[20*j +: 20] <= prm_value;
          end
          if (prm_address == 5'(16 + j)) begin
            scale[12*j +: 12] <= prm_value[11:0];
          end
        end
        if (prm_address == 5'd6) begin
          shadow_tag <= prm_value[5:0];
        end
        if (prm_address == 5'd7) begin
          threshold <= prm_value[2:0];
        end
      end
      if (in_start) begin
        active_base <= shadow_base;
        active_tag  <= shadow_tag;
      end
    end
  end

  assign step_write = prm_write && (prm_address[4:3] == 2'b01) && (prm_address[2:0] < 3'd6);

  // hit pipeline shared by the lanes
  logic [19:0] in_base;
  logic [11:0] in_scale;
  logic [15:0] pred_x;
  logic [11:0] pred_scale;
  logic [11:0] product_scale;
  logic [2:0]  layer_1;
  logic [2:0]  layer_2;
  logic [2:0]  layer_3;
  logic [2:0]  vote_mask_bit;
  logic [3:0]  vote_pipe;
  logic [3:0]  hit_pipe;
  logic [3:0]  start_pipe;
  logic [3:0]  eos_pipe;

  always_comb begin
    in_base  = '0;
    in_scale = '0;
    for (int j = 0; j < 6; j++) begin
      if (in_layer == 3'(j)) begin
        in_base  = active_base[20*j +: 20];
        in_scale = scale[12*j +: 12];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_x        <= '0;
      pred_scale    <= '0;
      product_scale <= '0;
      layer_1       <= '0;
      layer_2       <= '0;
      layer_3       <= '0;
      vote_mask_bit <= '0;
      vote_pipe     <= '0;
      hit_pipe      <= '0;
      start_pipe    <= '0;
      eos_pipe      <= '0;
    end else begin
      pred_x        <= in_x;
      pred_scale    <= in_scale;
      product_scale <= pred_scale;
      layer_1       <= in_layer;
      layer_2       <= layer_1;
      layer_3       <= layer_2;
      vote_mask_bit <= layer_3;
      vote_pipe     <= {vote_pipe[2:0], in_valid && in_vote};
      hit_pipe      <= {hit_pipe[2:0], in_valid};
      start_pipe    <= {start_pipe[2:0], in_start};
      eos_pipe      <= {eos_pipe[2:0], in_eos};
    end
  end

  // macro clocks, held off while scan shifts
  logic [LANES-1:0] ram_active;
  logic             ram_clk;
  logic             bist_clk;
  logic             bist_clock_enable;

  htf_clock_gate u_ram_clock_gate (
    .clk         (clk),
    .enable      ((|ram_active) && !scan_mode),
    .test_enable (1'b0),
    .gated_clk   (ram_clk)
  );

  htf_clock_gate u_bist_clock_gate (
    .clk         (clk),
    .enable      (bist_clock_enable && !scan_mode),
    .test_enable (1'b0),
    .gated_clk   (bist_clk)
  );

  // march engine
  logic                  bist_en;
  logic                  a_bist_men;
  logic                  a_bist_wen;
  logic                  a_bist_ren;
  logic [7:0]            a_bist_addr;
  logic [15:0]           a_bist_din;
  logic                  b_bist_men;
  logic                  b_bist_wen;
  logic                  b_bist_ren;
  logic [7:0]            b_bist_addr;
  logic [15:0]           b_bist_din;
  logic [16*LANES-1:0]   a_dout;
  logic [16*LANES-1:0]   b_dout;

  htf_march #(
    .ADDR_BITS (8),
    .DATA_BITS (16),
    .PORTS     (2),
    .MACROS    (LANES)
  ) u_march (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (bist_request),
    .done         (bist_done),
    .clock_enable (bist_clock_enable),
    .bist_en      (bist_en),
    .a_men        (a_bist_men),
    .a_wen        (a_bist_wen),
    .a_ren        (a_bist_ren),
    .a_addr       (a_bist_addr),
    .a_din        (a_bist_din),
    .b_men        (b_bist_men),
    .b_wen        (b_bist_wen),
    .b_ren        (b_bist_ren),
    .b_addr       (b_bist_addr),
    .b_din        (b_bist_din),
    .a_dout       (a_dout),
    .b_dout       (b_dout),
    .fail         (bist_fail),
    .fail_addr    (bist_addr),
    .cycles       ()
  );

  // lanes
  logic [3:0]       first_hypothesis;
  logic [31:0]      hit_count     [4];
  logic [LANES-1:0] report_valid;
  logic [LANES-1:0] report_found;
  logic [7:0]       report_bin    [4];
  logic [2:0]       report_layers [4];
  logic [3:0]       report_votes  [4];
  logic [LANES-1:0] report_overflow;
  logic [LANES-1:0] lane_busy;

  assign first_hypothesis = 4'(LANES) * {2'b00, partition_index};

  // first lane's k * STEP, shared by the lanes
  logic signed [19:0] step_base;

  assign step_base = signed'({1'b0, first_hypothesis}) * signed'(prm_value[15:0]);

  for (genvar h = 0; h < LANES; h++) begin : g_lane
    htf_lane #(
      .LANE (h)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .ram_clk         (ram_clk),
      .in_layer        (in_layer),
      .in_base         (in_base),
      .pred_x          (pred_x),
      .product_scale   (product_scale),
      .product_vote    (vote_pipe[2]),
      .product_hit     (hit_pipe[2]),
      .vote_start      (start_pipe[3]),
      .vote_eos        (eos_pipe[3]),
      .vote_mask_bit   (vote_mask_bit),
      .tag             (active_tag),
      .threshold       (threshold),
      .step_write      (step_write),
      .step_layer      (prm_address[2:0]),
      .step_value      (prm_value[15:0]),
      .step_base       (step_base),
      .count_clear     (count_clear),
      .count_start     (count_start),
      .scrub           (scrub),
      .hit_count       (hit_count[h]),
      .report_valid    (report_valid[h]),
      .report_found    (report_found[h]),
      .report_bin      (report_bin[h]),
      .report_layers   (report_layers[h]),
      .report_votes    (report_votes[h]),
      .report_overflow (report_overflow[h]),
      .busy            (lane_busy[h]),
      .ram_active      (ram_active[h]),
      .bist_clk        (bist_clk),
      .bist_en         (bist_en),
      .a_bist_men      (a_bist_men),
      .a_bist_wen      (a_bist_wen),
      .a_bist_ren      (a_bist_ren),
      .a_bist_addr     (a_bist_addr),
      .a_bist_din      (a_bist_din),
      .b_bist_men      (b_bist_men),
      .b_bist_wen      (b_bist_wen),
      .b_bist_ren      (b_bist_ren),
      .b_bist_addr     (b_bist_addr),
      .b_bist_din      (b_bist_din),
      .a_dout          (a_dout[16*h +: 16]),
      .b_dout          (b_dout[16*h +: 16])
    );
  end

  // fill the unused lane entries
  for (genvar h = LANES; h < 4; h++) begin : g_spare
    assign hit_count[h]     = '0;
    assign report_bin[h]    = '0;
    assign report_layers[h] = '0;
    assign report_votes[h]  = '0;
  end

  // pick the best lane, the lower hypothesis wins a tie
  logic [1:0] best_lane;
  logic       any_found;

  always_comb begin
    best_lane = '0;
    any_found = 1'b0;
    for (int h = 0; h < LANES; h++) begin
      if (report_found[h] && (!any_found
          || {report_layers[h], report_votes[h]} > {report_layers[best_lane], report_votes[best_lane]})) begin
        best_lane = 2'(h);
        any_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_valid    <= 1'b0;
      pk_found    <= 1'b0;
      pk_hyp      <= '0;
      pk_bin      <= '0;
      pk_layers   <= '0;
      pk_votes    <= '0;
      pk_overflow <= 1'b0;
    end else begin
      pk_valid <= |report_valid;
      if (|report_valid) begin
        pk_found    <= any_found;
        pk_hyp      <= any_found ? first_hypothesis + 4'(best_lane) : 4'd0;
        pk_bin      <= any_found ? report_bin[best_lane] : 8'd0;
        pk_layers   <= any_found ? report_layers[best_lane] : 3'd0;
        pk_votes    <= any_found ? report_votes[best_lane] : 4'd0;
        pk_overflow <= |report_overflow;
      end
    end
  end

  // Count the streams from start beat to report, because the next seed can start before
  // the previous report leaves.
  logic [1:0] streams_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streams_open <= '0;
    end else if (in_start && !(|report_valid)) begin
      streams_open <= streams_open + 2'd1;
    end else if (!in_start && (|report_valid) && streams_open != 2'd0) begin
      streams_open <= streams_open - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_busy <= 1'b0;
      pk_cnt  <= '0;
    end else begin
      pk_busy <= (streams_open != 2'd0) || in_start || in_valid || in_eos || (|vote_pipe) || (|start_pipe)
                 || (|eos_pipe) || scrub || (|lane_busy)
                 || (prm_write && prm_address == 5'd25);
      pk_cnt  <= hit_count[count_select];
    end
  end

  assign scan_out = 4'b0000;

endmodule
