// Two-stage signed 16x16 multiplier

module htf_multiply (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] product
);

  logic signed [24:0] low_q;
  logic signed [23:0] high_q;

  // Form the two half products
  // The low byte of b is unsigned, so it is extended with a zero sign bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_q  <= '0;
      high_q <= '0;
    end else begin
      low_q  <= a * $signed({1'b0, b[7:0]});
      high_q <= a * $signed(b[15:8]);
    end
  end

  // Add them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= (32'(high_q) <<< 8) + 32'(low_q);
    end
  end

endmodule
