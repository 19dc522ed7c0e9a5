// Hypothesis lane

module htf_lane #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ram_clk,
  input  logic [2:0]         in_layer,
  input  logic signed [19:0] in_base,
  input  logic [15:0]        pred_x,
  input  logic [11:0]        product_scale,
  input  logic               product_vote,
  input  logic               product_hit,
  input  logic               vote_start,
  input  logic               vote_eos,
  input  logic [2:0]         vote_mask_bit,
  input  logic [5:0]         tag,
  input  logic [2:0]         threshold,
  input  logic               step_write,
  input  logic [2:0]         step_layer,
  input  logic [15:0]        step_value,
  input  logic signed [19:0] step_base,
  input  logic               count_clear,
  input  logic [2:0]         count_start,
  input  logic               scrub,
  output logic [31:0]        hit_count,
  output logic               report_valid,
  output logic               report_found,
  output logic [7:0]         report_bin,
  output logic [2:0]         report_layers,
  output logic [3:0]         report_votes,
  output logic               report_overflow,
  output logic               busy,
  output logic               ram_active,
  input  logic               bist_clk,
  input  logic               bist_en,
  input  logic               a_bist_men,
  input  logic               a_bist_wen,
  input  logic               a_bist_ren,
  input  logic [7:0]         a_bist_addr,
  input  logic [15:0]        a_bist_din,
  input  logic               b_bist_men,
  input  logic               b_bist_wen,
  input  logic               b_bist_ren,
  input  logic [7:0]         b_bist_addr,
  input  logic [15:0]        b_bist_din,
  output logic [15:0]        a_dout,
  output logic [15:0]        b_dout
);

  // Keep k * STEP per layer, computed when STEP is written, so a hit needs one add for pred.
  // The partition gives the first lane's product, and this lane adds its own multiple.
  logic signed [19:0] hyp_step [6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 6; j++) begin
        hyp_step[j] <= '0;
      end
    end else if (step_write) begin
      for (int j = 0; j < 6; j++) begin
        if (step_layer == 3'(j)) begin
          hyp_step[j] <= step_base + 20'(LANE) * 20'(signed'(step_value));
        end
      end
    end
  end

  // stage 1: pred = clamp_20(base + k * STEP)
  logic signed [19:0] step_term;
  logic signed [20:0] pred_sum;
  logic signed [19:0] pred;

  always_comb begin
    step_term = '0;
    for (int j = 0; j < 6; j++) begin
      if (in_layer == 3'(j)) begin
        step_term = hyp_step[j];
      end
    end
    pred_sum = 21'(in_base) + 21'(step_term);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred <= '0;
    end else if (pred_sum > 21'sh7ffff) begin
      pred <= 20'sh7ffff;
    end else if (pred_sum < -21'sh80000) begin
      pred <= -20'sh80000;
    end else begin
      pred <= pred_sum[19:0];
    end
  end

  // stage 2: r = clamp_16(x - pred)
  logic signed [20:0] difference;
  logic signed [15:0] residual;

  assign difference = signed'({5'b00000, pred_x}) - 21'(pred);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual <= '0;
    end else if (difference > 21'sh7fff) begin
      residual <= 16'sh7fff;
    end else if (difference < -21'sh8000) begin
      residual <= -16'sh8000;
    end else begin
      residual <= difference[15:0];
    end
  end

  // stage 3: two halves of r * SCALE
  logic signed [22:0] product_low;
  logic signed [22:0] product_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low  <= '0;
      product_high <= '0;
    end else begin
      product_low  <= 23'(residual) * signed'({1'b0, product_scale[5:0]});
      product_high <= 23'(residual) * signed'({1'b0, product_scale[11:6]});
    end
  end

  // stage 4: bin = ((r * SCALE) >>> 10) + 128, vote when in 0 to 255
  logic signed [28:0] product;
  logic signed [18:0] bin_full;
  logic               vote_valid;
  logic [7:0]         vote_bin;

  always_comb begin
    product  = 29'(product_low) + (29'(product_high) <<< 6);
    bin_full = 19'(product >>> 10) + 19'sd128;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_valid <= 1'b0;
      vote_bin   <= '0;
    end else begin
      vote_valid <= product_vote && (bin_full[18:8] == '0);
      vote_bin   <= bin_full[7:0];
    end
  end

  // hits taken, voted or out of range
  // A clear loads the hit beats broadcast from the cycle after its write up
  // to the beat whose hit arrives with it, so that hit is not added again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_count <= '0;
    end else if (count_clear) begin
      hit_count <= 32'(count_start);
    end else if (product_hit) begin
      hit_count <= hit_count + 32'd1;
    end
  end

  htf_vote_hist u_hist (
    .clk             (clk),
    .rst_n           (rst_n),
    .ram_clk         (ram_clk),
    .threshold       (threshold),
    .tag             (tag),
    .start           (vote_start),
    .vote_valid      (vote_valid),
    .vote_bin        (vote_bin),
    .vote_mask_bit   (vote_mask_bit),
    .finish          (vote_eos),
    .report_valid    (report_valid),
    .report_found    (report_found),
    .report_bin      (report_bin),
    .report_layers   (report_layers),
    .report_votes    (report_votes),
    .report_overflow (report_overflow),
    .scrub           (scrub),
    .busy            (busy),
    .ram_active      (ram_active),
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
    .a_dout          (a_dout),
    .b_dout          (b_dout)
  );

endmodule
