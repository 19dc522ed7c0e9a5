// Workload power window

`timescale 1ns/1ps

module workload_window;
  string   vcd_file;
  realtime opened;
  longint  cycles;

  // Open the window at the falling clk edge after the APB write that sets
  // CTRL.RUN, and close it at the falling edge after the next APB read, the
  // first counter read once the workload is idle. Falling edges keep both
  // ends clear of the register updates.
  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "workload.vcd";

    // wait for the run bit
    forever begin
      @(posedge htf_tb.pclk);
      if (htf_tb.apb_psel && htf_tb.apb_penable && htf_tb.apb_pready && htf_tb.apb_pwrite
          && htf_tb.apb_paddr == 12'h004 && htf_tb.apb_pwdata[0]) break;
    end
    @(negedge htf_tb.clk);
    opened = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(2, htf_tb.dut);
    $display("[%0t] workload window: open, %s", $time, vcd_file);

    // count clk cycles up to the first read
    cycles = 0;
    fork
      forever begin
        @(negedge htf_tb.clk);
        cycles++;
      end
      @(posedge htf_tb.pclk iff (htf_tb.apb_psel && !htf_tb.apb_pwrite));
    join_any
    disable fork;
    @(negedge htf_tb.clk);
    cycles++;
    $dumpflush;
    $dumpoff;
    $display("[%0t] workload window: closed after %0d clk cycles, %0.3f us", $time, cycles, ($realtime - opened) / 1000.0);
  end
endmodule
