// Unknown-value check of the control outputs

`timescale 1ns/1ps

module xcheck_tb;
  localparam real CLK_NS = 8.000;
  localparam real PCLK_NS = 20.0;
  localparam real RESET_NS = 200.0;

  logic        clk = 0;
  logic        pclk = 0;
  logic        rst_n = 1;
  logic        presetn = 1;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        bist_done;
  logic        bist_fail;
  logic [15:0] scan_out;
  logic [63:0] cand_data;
  logic        cand_valid;
  logic        cand_ready = 0;
  logic [31:0] hit_data = '0;
  logic        hit_valid = 0;
  logic        hit_ready;
  logic [63:0] seed_data = '0;
  logic        seed_valid = 0;
  logic        seed_ready;

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  naivasha_htf dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .cand_data(cand_data),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .hit_data(hit_data),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .seed_data(seed_data),
    .seed_valid(seed_valid),
    .seed_ready(seed_ready)
  );

  // Watch the control outputs once both resets have ended
  // Every change is judged, and so is every edge of either clock, so that an
  // output stuck at X from the release on is caught too.
  bit watching = 0;
  int unknowns = 0;
  int errors = 0;

  function automatic void judge(string where);
    logic [6:0] controls;
    controls = {hit_ready, seed_ready, cand_valid, apb_pready, apb_pslverr, bist_done, bist_fail};
    if (!watching) return;
    if ($isunknown(controls)) begin
      unknowns++;
      if (unknowns <= 10)
        $display("[%0t] xcheck: ERROR unknown control output at %s: hit_ready %b seed_ready %b cand_valid %b apb_pready %b apb_pslverr %b bist_done %b bist_fail %b",
                 $time, where, hit_ready, seed_ready, cand_valid, apb_pready, apb_pslverr, bist_done, bist_fail);
    end
    if (apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
      unknowns++;
      if (unknowns <= 10) $display("[%0t] xcheck: ERROR apb_prdata %h unknown with apb_pready", $time, apb_prdata);
    end
    if (cand_valid === 1'b1 && $isunknown(cand_data)) begin
      unknowns++;
      if (unknowns <= 10) $display("[%0t] xcheck: ERROR cand_data %h unknown with cand_valid", $time, cand_data);
    end
  endfunction

  always @(hit_ready or seed_ready or cand_valid or apb_pready or apb_pslverr or bist_done or bist_fail)
    #0 judge("a change");
  always @(posedge clk) judge("clk");
  always @(posedge pclk) judge("pclk");

  function automatic void check(bit condition, string message);
    if (condition) return;
    errors++;
    $display("[%0t] xcheck: ERROR %s", $time, message);
  endfunction

  // APB access at the APB clock
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1;
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 200);
    check(apb_pready === 1'b1, $sformatf("APB access to %h never completed", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  // Move one word on a core bus
  task automatic send_hit(logic [31:0] word);
    int waited;
    @(negedge clk);
    hit_data = word;
    hit_valid = 1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (hit_ready !== 1'b1 && waited < 2000);
    check(hit_ready === 1'b1, $sformatf("hit word %h never taken", word));
    @(negedge clk);
    hit_valid = 0;
  endtask

  task automatic send_seed(logic [63:0] word);
    int waited;
    @(negedge clk);
    seed_data = word;
    seed_valid = 1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (seed_ready !== 1'b1 && waited < 2000);
    check(seed_ready === 1'b1, $sformatf("seed word %h never taken", word));
    @(negedge clk);
    seed_valid = 0;
  endtask

  logic [63:0] records[$];
  always @(posedge clk) if (cand_valid === 1'b1 && cand_ready === 1'b1) records.push_back(cand_data);

  initial begin
    logic [31:0] value;
    logic error;
    int waited;

    // Assert both resets from the unknown start
    // They start high and fall at 1 ns, so that every asynchronous reset
    // sees an edge, and are held for twice the specified minimum.
    #0.5;
    $display("xcheck: at the start hit_ready %b seed_ready %b cand_valid %b apb_pready %b apb_pslverr %b bist_done %b bist_fail %b",
             hit_ready, seed_ready, cand_valid, apb_pready, apb_pslverr, bist_done, bist_fail);
    $display("xcheck: both resets low from 1 ns for %0.0f ns", RESET_NS);
    #0.5;
    rst_n = 0;
    presetn = 0;
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1;
    presetn = 1;
    watching = 1;
    judge("the release");
    $display("[%0t] xcheck: resets released, watching hit_ready seed_ready cand_valid apb_pready apb_pslverr bist_done bist_fail", $time);

    // Write and read a register over APB
    apb_access(0, 12'h000, 0, value, error);
    $display("[%0t] xcheck: read ID %h, pslverr %b", $time, value, error);
    check(value === 32'h48544631 && error === 1'b0, "ID did not read 48544631");
    apb_access(1, 12'h00C, 32'h25, value, error);
    $display("[%0t] xcheck: wrote THRESH 25, pslverr %b", $time, error);
    check(error === 1'b0, "THRESH write refused");
    apb_access(0, 12'h00C, 0, value, error);
    $display("[%0t] xcheck: read THRESH %h, pslverr %b", $time, value, error);
    check(value === 32'h25 && error === 1'b0, "THRESH did not read back 25");
    apb_access(1, 12'h004, 32'h1, value, error);
    $display("[%0t] xcheck: wrote CTRL.RUN 1, pslverr %b", $time, error);
    check(error === 1'b0, "CTRL write refused");

    // Send one event with one seed
    // Each bus first carries the end-of-event word of the event before.
    cand_ready = 1;
    fork
      begin
        send_hit({1'b1, 23'd0, 8'd0});
        send_hit({12'd0, 4'd0, 16'd1000});
        send_hit({12'd0, 4'd3, 16'd1010});
        send_hit({12'd0, 4'd4, 16'd1020});
        send_hit({12'd0, 4'd7, 16'd1030});
        send_hit({12'd0, 4'd8, 16'd1040});
        send_hit({12'd0, 4'd11, 16'd1050});
        send_hit({1'b1, 23'd0, 8'd1});
      end
      begin
        send_seed({1'b1, 55'd0, 8'd0});
        send_seed({8'd0, 8'h5A, 16'd0, 16'd0, 16'd1000});
        send_seed({1'b1, 55'd0, 8'd1});
      end
    join
    $display("[%0t] xcheck: event 1 sent, 6 hits and seed 5a", $time);

    waited = 0;
    while (records.size() == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    check(records.size() == 1, $sformatf("%0d records after the seed, expected 1", records.size()));
    if (records.size() > 0) begin
      $display("[%0t] xcheck: record %h", $time, records[0]);
      check(records[0][15:8] === 8'h5A, "record does not carry seed id 5a");
    end
    repeat (50) @(posedge clk);

    // Give the verdict
    if (unknowns > 0 || errors > 0) begin
      $display("xcheck: FAIL, %0d unknown values seen, %0d other errors", unknowns, errors);
      $fatal(1, "xcheck: FAIL");
    end
    $display("xcheck: PASS, no unknown control output after reset");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "xcheck: FAIL, time limit reached");
  end
endmodule
