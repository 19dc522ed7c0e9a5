// Signed 16x16 multiply for a product shifted right by 10

module htf_multiply (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [21:0] high,
  output logic signed [14:0] low,
  output logic               carry
);

  // (a * b) >>> 10 is high + low + carry, which the next stage adds up with
  // its other terms in one carry-propagate adder.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [24:0] part_low;
  logic signed [23:0] part_high;
  logic [2:0]         fraction;
  /* verilator lint_on UNUSEDSIGNAL */

  // Form the two half products
  // The low byte of b is unsigned, so it is extended with a zero sign bit.
  assign part_low  = a * $signed({1'b0, b[7:0]});
  assign part_high = a * $signed(b[15:8]);

  // Drop the bits below the shift
  // (part_high * 256 + part_low) >>> 10 equals (part_high >>> 2) +
  // (part_low >>> 10) plus the carry out of part_high[1:0] + part_low[9:8].
  assign fraction = {1'b0, part_high[1:0]} + {1'b0, part_low[9:8]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high  <= '0;
      low   <= '0;
      carry <= 1'b0;
    end else begin
      high  <= part_high[23:2];
      low   <= part_low[24:10];
      carry <= fraction[2];
    end
  end

endmodule
