// Reset synchronizer

module htf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1_q;
  logic stage2_q;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Take the reset straight from the pin in scan mode, so the tester controls it.
  assign rst_sync_n = scan_mode ? rst_n : stage2_q;

endmodule
