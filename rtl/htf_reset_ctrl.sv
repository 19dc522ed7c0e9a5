// Reset and APB clock control

module htf_reset_ctrl (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic scan_mode,
  output logic core_rst_n,
  output logic apb_clk,
  output logic apb_rst_n);

  // select the APB clock
  htf_clock_mux u_apb_clock_mux (
    .clk0    (pclk),
    .clk1    (clk),
    .select  (scan_mode),
    .clk_out (apb_clk));

  // release the core reset
  htf_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n));

  // release the APB reset
  htf_reset_sync u_apb_reset_sync (
    .clk        (apb_clk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (apb_rst_n));

endmodule
