// Scan shift check

`timescale 1ns/1ps

module scan_tb;
`ifdef SCAN_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 4;
`endif
  localparam int PATTERN_BITS = 64;
  localparam real PERIOD_NS = 40.0;

  logic clk = 0;
  logic rst_n = 1;
  logic scan_mode = 1;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

`ifdef SCAN_TOP
  naivasha_htf dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(1'b0),
    .presetn(rst_n),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .bist_done(),
    .bist_fail(),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cand_data(),
    .cand_valid(),
    .cand_ready(1'b0),
    .hit_data(32'd0),
    .hit_valid(1'b0),
    .hit_ready(),
    .seed_data(64'd0),
    .seed_valid(1'b0),
    .seed_ready()
  );
`else
  htf_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .part_id(2'd0),
    .bc_valid(1'b0),
    .bc_start(1'b0),
    .bc_eos(1'b0),
    .bc_x(16'd0),
    .bc_layer(3'd0),
    .bc_vote(1'b0),
    .prm_valid(1'b0),
    .prm_addr(5'd0),
    .prm_data(20'd0),
    .prm_cnt_sel(2'd0),
    .pk_valid(),
    .pk_found(),
    .pk_hyp(),
    .pk_bin(),
    .pk_layers(),
    .pk_votes(),
    .pk_overflow(),
    .pk_busy(),
    .pk_cnt(),
    .bist_run(1'b0),
    .bist_done(),
    .bist_fail(),
    .bist_addr(),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Count the flops of each segment in a segment report
  // Each line holds a segment index and a flop name.
  task automatic read_segments(string plusarg, int segments, output int counts[]);
    string path;
    string line;
    int file;
    int index;
    counts = new[segments];
    foreach (counts[i]) counts[i] = 0;
    if (!$value$plusargs({plusarg, "=%s"}, path)) $fatal(1, "scan: no +%s given", plusarg);
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan: cannot read %s", path);
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d", index) != 1) continue;
      if (index < 0 || index >= segments) $fatal(1, "scan: segment %0d in %s", index, path);
      counts[index]++;
    end
    $fclose(file);
    line = "";
    foreach (counts[i]) line = {line, $sformatf(" %0d", counts[i])};
    $display("scan: %s gives segments of%s flops", path, line);
  endtask

  int lengths[CHAINS];
  bit pattern[CHAINS][];
  int errors = 0;

  // Take the chain lengths from the flow's segment reports
  initial begin
    int part_counts[];
    int top_counts[];
    int longest;
    int shortest;
    read_segments("part_segments", 4, part_counts);
`ifdef SCAN_TOP
    read_segments("top_segments", 16, top_counts);
    foreach (lengths[i]) lengths[i] = top_counts[i] + part_counts[i % 4];
`else
    foreach (lengths[i]) lengths[i] = part_counts[i];
`endif
    longest = 0;
    shortest = 1 << 30;
    foreach (lengths[i]) begin
      if (lengths[i] == 0) begin
        $error("scan: chain %0d is empty in the report", i);
        errors++;
      end
      longest = lengths[i] > longest ? lengths[i] : longest;
      shortest = lengths[i] < shortest ? lengths[i] : shortest;
    end
    $display("scan: %0d chains of %0d to %0d flops, a spread of %0d against at most 2 and 10%% of the longest",
             CHAINS, shortest, longest, longest - shortest);
    if (10 * (longest - shortest) > longest) begin
      $error("scan: chains differ by %0d flops, more than 10%% of %0d", longest - shortest, longest);
      errors++;
    end
    if (longest - shortest > 2) begin
      $error("scan: chains differ by %0d flops, more than 2", longest - shortest);
      errors++;
    end

    // Build each chain's pattern
    // A 0011 flush leads, and an LFSR sequence of its own follows for each
    // chain, so that a chain one flop short or long misses.
    foreach (pattern[i]) begin
      logic [15:0] lfsr;
      pattern[i] = new[lengths[i] + PATTERN_BITS];
      lfsr = 16'hACE1 ^ (16'(i) << 4) ^ 16'(i + 1);
      for (int position = 0; position < pattern[i].size(); position++) begin
        if (position < 8) begin
          pattern[i][position] = (position % 4) >= 2;
        end else begin
          pattern[i][position] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  end

  // Shift the patterns
  // Inputs change at the falling edge. After s rising edges a chain of L
  // flops shows the bit that went in before edge s - L. The run goes on for a
  // few more cycles, so that a chain longer than its report can be measured.
  localparam int MARGIN = 16;
  logic observed[CHAINS][$];
  int checked[CHAINS];
  int wrong[CHAINS];

  // Find the shift count at which a chain's pattern arrives
  function automatic int arrival(int chain);
    for (int latency = 1; latency + PATTERN_BITS <= observed[chain].size(); latency++) begin
      bit match = 1;
      for (int position = 0; position < PATTERN_BITS && match; position++)
        match = observed[chain][latency + position] === pattern[chain][position];
      if (match) return latency;
    end
    return -1;
  endfunction

  initial begin
    int total;
    #1;
    total = 0;
    foreach (lengths[i]) total = lengths[i] + PATTERN_BITS > total ? lengths[i] + PATTERN_BITS : total;
    total += MARGIN;
    $display("scan: scan_mode 1, scan_en 1, shifting %0d cycles of %0.1f ns", total, PERIOD_NS);
    for (int shifts = 0; shifts <= total; shifts++) begin
      @(negedge clk);
      foreach (lengths[i]) begin
        observed[i].push_back(scan_out[i]);
        if (shifts >= lengths[i] && shifts < lengths[i] + PATTERN_BITS) begin
          checked[i]++;
          if (scan_out[i] !== pattern[i][shifts - lengths[i]]) wrong[i]++;
        end
        scan_in[i] = shifts < pattern[i].size() ? pattern[i][shifts] : 1'b0;
      end
    end

    // Report each chain
    foreach (lengths[i]) begin
      if (wrong[i] == 0 && checked[i] == PATTERN_BITS) begin
        $display("scan: chain %0d: %0d flops, %0d bits arrived after exactly %0d shifts", i, lengths[i], checked[i], lengths[i]);
      end else begin
        int measured;
        measured = arrival(i);
        if (measured > 0)
          $error("scan: chain %0d: %0d flops in the report, but the pattern arrived after %0d shifts", i, lengths[i], measured);
        else
          $error("scan: chain %0d: %0d flops in the report, %0d of %0d bits wrong, and the pattern never arrived whole", i, lengths[i], wrong[i], checked[i]);
        errors++;
      end
    end
    if (errors > 0) $fatal(1, "scan: FAIL, %0d errors", errors);
    $display("scan: PASS, %0d chains", CHAINS);
    $finish;
  end
endmodule
