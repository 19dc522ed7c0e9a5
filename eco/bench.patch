--- a/tb/htf_tb.sv
+++ b/tb/htf_tb.sv
@@ -129,6 +129,7 @@
   int  seed_gap_pct;
   int  ready_pct;
   bit  ready_low;
+  longint ready_pulse_cycle;
   int  release_edges;
   bit  reset_checks_on;
   bit  run_low;
@@ -184,6 +185,7 @@
         seed_result_t expect_rec;
         records_seen++;
         last_record_cycle = cycle;
+        model.record_out(cand_data);
         if (model.expected.size() == 0) begin
           check(0, $sformatf("record with none expected: %h (%s)", cand_data, fields(cand_data)));
         end else begin
@@ -252,6 +254,9 @@
     seed_valid <= next_seed_valid;
     seed_data <= next_seed_data;
     cand_ready <= !ready_low && ($urandom_range(99) < ready_pct);
+
+    // raise cand_ready for the one edge that ready_pulse_cycle names
+    if (cycle + 1 == ready_pulse_cycle) cand_ready <= 1;
   end
 
   // ---------------------------------------------------------------- BIST pins
@@ -2749,6 +2754,350 @@
     end
   endtask
 
+  // ---------------------------------------------------------------- overflow flags
+
+  // flags of an overflow seed's record
+  localparam int FLAG_X = 1;
+  localparam int FLAG_UV = 2;
+
+  int overflow_number;
+  int status_reads;
+  int timed_reads;
+  int timed_writes;
+  int access_edge;
+
+  // time of the latest clk rise and the clk period, for accesses timed against clk
+  real clk_rise_ns;
+  real clk_period_ns;
+
+  always @(posedge clk) begin
+    clk_period_ns = $realtime - clk_rise_ns;
+    clk_rise_ns = $realtime;
+  end
+
+  // One event of overflow seeds, each given its FLAG_X and FLAG_UV bits. With bad_words a hit of
+  // layer 12 sets ORDER and a seed end-of-event number 7 ahead sets MISMATCH.
+  task automatic overflow_event(int flags[$], bit bad_words = 0);
+    bit [31:0] words[$];
+    bit [63:0] seeds[$];
+    htf_event ev;
+    stim.ev_clear();
+    foreach (flags[i]) seeds.push_back(stim.overflow_seed(i, 8 * (overflow_number % 32) + i, flags[i][0], flags[i][1]));
+    ev = stim.ev_model(overflow_number);
+    foreach (seeds[i]) begin
+      seed_result_t result;
+      result = htf_model::compute_seed(stim.target, ev, seeds[i]);
+      check(result.rec[0] && result.rec[3] == flags[i][0] && result.rec[4] == flags[i][1],
+            $sformatf("overflow event %0d seed %0d built wrong: %s", overflow_number, i, fields(result.rec)));
+    end
+    stim.ev_words(words);
+    if (bad_words) words.push_back({12'd0, 4'd12, 16'd100});
+    push_event(overflow_number, words, seeds, bad_words ? overflow_number + 7 : -1);
+    overflow_number++;
+  endtask
+
+  // read STATUS, check X_OVERFLOW and UV_OVERFLOW, BIST_BUSY low and the rest as the model has it
+  task automatic overflow_status(bit x_overflow, bit uv_overflow, string what);
+    int value;
+    int expect_value;
+    int mask;
+    bit known;
+    reg_read(A_STATUS, value);
+    expect_value = model.reg_expect(A_STATUS, known, mask);
+    check(value[6:5] == {uv_overflow, x_overflow},
+          $sformatf("%s: STATUS %h, X_OVERFLOW %0d UV_OVERFLOW %0d, expected %0d %0d",
+                    what, value, value[5], value[6], x_overflow, uv_overflow));
+    check((value & mask) == (expect_value & mask) && value[4] == 0,
+          $sformatf("%s: STATUS %h, expected %h besides RUNNING, and BIST_BUSY 0", what, value, expect_value));
+    status_reads++;
+  endtask
+
+  // hold cand_ready low, let the buses go idle and wait for a record with these flags at the port
+  task automatic hold_record(int flags, string what);
+    int waited;
+    ready_low = 1;
+    waited = 0;
+    while ((hit_q.size() != 0 || seed_q.size() != 0 || hit_valid || seed_valid || !cand_valid) && waited < 5000) begin
+      @(posedge clk);
+      waited++;
+    end
+    check(cand_valid && cand_data[4:3] == flags[1:0],
+          $sformatf("%s: no record with flags %0d held at the port (cand_valid %b, record %h)", what, flags, cand_valid, cand_data));
+  endtask
+
+  // take the held record in one cycle of cand_ready high
+  task automatic release_record(string what);
+    longint target;
+    int records_before;
+    records_before = records_seen;
+    @(negedge clk);
+    target = cycle + 2;
+    ready_pulse_cycle = target;
+    repeat (3) @(posedge clk);
+    check(records_seen == records_before + 1 && last_record_cycle == target,
+          $sformatf("%s: held record taken %0d times, last in cycle %0d, expected once in cycle %0d",
+                    what, records_seen - records_before, last_record_cycle, target));
+  endtask
+
+  // Wait for a pclk edge after which the next access samples its setup phase clear of the clk
+  // edges. A request waits in the bridge until the handshake of the access before it has ended,
+  // so the wait starts with 10 idle pclk cycles.
+  task automatic clear_start();
+    real phase;
+    repeat (10) @(posedge pclk);
+    for (int tries = 0; tries < 20; tries++) begin
+      @(posedge pclk);
+      phase = $realtime + 40.0 - clk_rise_ns;
+      phase = phase - clk_period_ns * $floor(phase / clk_period_ns);
+      if (phase > 1.0 && phase < clk_period_ns - 1.0) return;
+    end
+    check(0, "no pclk edge clear of the clk edges");
+  endtask
+
+  // Access STATUS and take the held record at the clk edge that comes offset edges after the pclk
+  // edge sampling the access's setup phase (psel high, penable low).
+  task automatic status_meet(bit write, int data, int offset, output int rdata, output bit [63:0] record);
+    bit err;
+    bit done;
+    int records_before;
+    longint setup;
+    longint target;
+    real since;
+    record = cand_data;
+    records_before = records_seen;
+    target = -1;
+    clear_start();
+    fork
+      apb_access(write, A_STATUS, data, rdata, err, done);
+      begin
+        @(posedge pclk iff (apb_psel && !apb_penable));
+        since = $realtime - clk_rise_ns;
+        check(since > 0.5 && since < clk_period_ns - 0.5, $sformatf("setup phase sampled %0.3f ns after a clk edge", since));
+        setup = cycle;
+        target = cycle + offset;
+        ready_pulse_cycle = target;
+      end
+    join
+    while (cycle < target + 1) @(posedge clk);
+    check(done && !err, $sformatf("STATUS %s with a record taken at edge %0d did not complete", write ? "write" : "read", offset));
+    check(records_seen == records_before + 1 && last_record_cycle == target,
+          $sformatf("record taken %0d times, last in cycle %0d, expected once in cycle %0d at edge %0d",
+                    records_seen - records_before, last_record_cycle, target, offset));
+    $display("[%0t] overflow: STATUS %s %h, setup phase after cycle %0d, record %h taken in cycle %0d",
+             $time, write ? "write" : "read", write ? data : rdata, setup, record, last_record_cycle);
+  endtask
+
+  // Set both bits, then write data to STATUS with a record of these flags taken at edge offset. A
+  // bit that the write leaves stays set, and a set in the access's cycle or later wins.
+  task automatic meet_write(int flags, int data, int offset, string what);
+    int rdata;
+    bit [63:0] record;
+    bit x_overflow;
+    bit uv_overflow;
+    check(!cand_valid && model.expected.size() == 0, $sformatf("%s: a record left ahead of the case", what));
+    ready_low = 1;
+    overflow_event('{FLAG_X | FLAG_UV, flags});
+    hold_record(FLAG_X | FLAG_UV, what);
+    release_record(what);
+    overflow_status(1, 1, {what, ", ahead of the write"});
+    hold_record(flags, what);
+    status_meet(1, data, offset, rdata, record);
+
+    // The model took the record before the write, so a set in the write's cycle or later is
+    // applied again after it.
+    void'(model.reg_write(A_STATUS, data));
+    if (offset >= access_edge) model.record_out(record);
+    x_overflow = !data[5] || (flags[0] && offset >= access_edge);
+    uv_overflow = !data[6] || (flags[1] && offset >= access_edge);
+    overflow_status(x_overflow, uv_overflow, $sformatf("%s, write %h with the record at edge %0d", what, data, offset));
+    timed_writes++;
+  endtask
+
+  task automatic test_overflow();
+    int rdata;
+    int last_seen;
+    bit [63:0] record;
+    overflow_number = 1;
+    status_reads = 0;
+    timed_reads = 0;
+    timed_writes = 0;
+    access_edge = -1;
+    stim.overflow_geometry();
+    start_run();
+
+    // records taken as soon as they reach the port
+    step("records without a flag, then a lone flagged record of each kind");
+    overflow_event('{0, 0, 0});
+    wait_idle(5000, "records without a flag");
+    overflow_status(0, 0, "after records without a flag");
+    overflow_event('{FLAG_X});
+    wait_idle(5000, "a lone record with x_overflow");
+    overflow_status(1, 0, "after a lone record with x_overflow");
+    reg_write(A_STATUS, 'h20);
+    overflow_status(0, 0, "after a write of 1 to X_OVERFLOW");
+    overflow_event('{FLAG_UV});
+    wait_idle(5000, "a lone record with uv_overflow");
+    overflow_status(0, 1, "after a lone record with uv_overflow");
+    reg_write(A_STATUS, 'h40);
+    overflow_status(0, 0, "after a write of 1 to UV_OVERFLOW");
+    overflow_event('{FLAG_X | FLAG_UV});
+    wait_idle(5000, "a lone record with both flags");
+    overflow_status(1, 1, "after a lone record with both flags");
+    reg_write(A_STATUS, 'h60);
+    overflow_status(0, 0, "after a write of 1 to both bits");
+
+    // records held at the port, then taken one at a time
+    step("flagged records held at the port with cand_ready low, then taken one at a time");
+    overflow_event('{FLAG_X, FLAG_UV, 0, FLAG_X});
+    hold_record(FLAG_X, "first held record");
+    wait_cycles(200);
+    overflow_status(0, 0, "with a record with x_overflow held at the port");
+    release_record("first held record");
+    overflow_status(1, 0, "after the held record with x_overflow was taken");
+    hold_record(FLAG_UV, "second held record");
+    wait_cycles(100);
+    overflow_status(1, 0, "with a record with uv_overflow held at the port");
+    release_record("second held record");
+    overflow_status(1, 1, "after the held record with uv_overflow was taken");
+    hold_record(0, "third held record");
+    release_record("third held record");
+    overflow_status(1, 1, "after a record without a flag");
+    reg_write(A_STATUS, 'h40);
+    overflow_status(1, 0, "after a write of 1 to UV_OVERFLOW");
+    hold_record(FLAG_X, "fourth held record");
+    release_record("fourth held record");
+    overflow_status(1, 0, "after a second record with x_overflow");
+    ready_low = 0;
+    overflow_event('{0, 0, 0, 0, 0});
+    wait_idle(5000, "records without a flag after x_overflow");
+    overflow_status(1, 0, "after five records without a flag");
+
+    // writes beside ORDER and MISMATCH
+    step("writes of 0 and of 1 to each bit, with ORDER and MISMATCH set");
+    overflow_event('{FLAG_UV}, 1);
+    wait_idle(5000, "ORDER and MISMATCH");
+    check(model.st_order && model.st_mismatch, "ORDER and MISMATCH not raised by the bench");
+    overflow_status(1, 1, "with ORDER and MISMATCH set");
+    reg_write(A_STATUS, 0);
+    overflow_status(1, 1, "after a write of 0");
+    reg_write(A_STATUS, 'h20);
+    overflow_status(0, 1, "after a write of 1 to X_OVERFLOW alone");
+    reg_write(A_STATUS, 'h05);
+    overflow_status(0, 1, "after a write of 1 to ORDER and MISMATCH");
+    overflow_event('{FLAG_X});
+    wait_idle(5000, "x_overflow after the writes");
+    overflow_status(1, 1, "after another record with x_overflow");
+    reg_write(A_STATUS, 'h40);
+    overflow_status(1, 0, "after a write of 1 to UV_OVERFLOW alone");
+    reg_write(A_STATUS, 'h1F);
+    overflow_status(1, 0, "after a write of 1 to bits 4 to 0");
+    reg_write(A_STATUS, 'h20);
+    overflow_status(0, 0, "after a write of 1 to X_OVERFLOW");
+
+    // a lone record taken from a hold, with no record behind it
+    step("a lone flagged record held at the port and taken with nothing queued behind it");
+    overflow_event('{FLAG_X});
+    hold_record(FLAG_X, "lone held record with x_overflow");
+    wait_cycles(100);
+    overflow_status(0, 0, "with a lone record with x_overflow held");
+    release_record("lone held record with x_overflow");
+    overflow_status(1, 0, "after the lone held record with x_overflow was taken");
+    overflow_event('{FLAG_UV});
+    hold_record(FLAG_UV, "lone held record with uv_overflow");
+    wait_cycles(100);
+    overflow_status(1, 0, "with a lone record with uv_overflow held");
+    release_record("lone held record with uv_overflow");
+    overflow_status(1, 1, "after the lone held record with uv_overflow was taken");
+    reg_write(A_STATUS, 'h60);
+    overflow_status(0, 0, "after a write of 1 to both bits");
+
+    // Reads with the record taken at each edge after the setup phase find the edge at which an
+    // access samples STATUS. A write of the same timing is taken in that cycle, which the writes
+    // with the record one edge before and in that cycle confirm.
+    step("STATUS reads with a record taken at each clk edge after the access's setup phase");
+    last_seen = -1;
+    for (int offset = 2; offset <= 12 && (access_edge < 0 || offset <= access_edge + 1); offset++) begin
+      string what;
+      what = $sformatf("read with a record taken at edge %0d", offset);
+      if (!cand_valid && model.expected.size() == 0) overflow_event('{FLAG_X, FLAG_X, FLAG_X, FLAG_X});
+      hold_record(FLAG_X, what);
+      status_meet(0, 0, offset, rdata, record);
+      check(rdata[6] == 0, $sformatf("%s: STATUS %h with UV_OVERFLOW set", what, rdata));
+      if (rdata[5]) begin
+        check(access_edge < 0, $sformatf("%s saw it after an earlier edge was missed", what));
+        last_seen = offset;
+      end else if (access_edge < 0) begin
+        access_edge = offset;
+      end
+      overflow_status(1, 0, {"after the ", what});
+      reg_write(A_STATUS, 'h20);
+      timed_reads++;
+    end
+    check(last_seen >= 2 && access_edge == last_seen + 1,
+          $sformatf("no edge at which STATUS reads stop seeing a record: last seen at edge %0d, first missed at edge %0d",
+                    last_seen, access_edge));
+    $display("[%0t] overflow: a STATUS access samples the register at clk edge %0d after its setup phase", $time, access_edge);
+    ready_low = 0;
+    wait_idle(5000, "timed reads");
+    reg_write(A_STATUS, 'h20);
+    overflow_status(0, 0, "after the records left from the timed reads");
+
+    // a write of 1 in the cycle of a set
+    step("STATUS writes of 1 with a record taken one edge before, in and one edge after the write's cycle");
+    if (access_edge > 0) begin
+      meet_write(FLAG_X, 'h20, access_edge - 1, "x_overflow a cycle before the write");
+      meet_write(FLAG_X, 'h20, access_edge, "x_overflow in the write's cycle");
+      meet_write(FLAG_X, 'h20, access_edge + 1, "x_overflow a cycle after the write");
+      meet_write(0, 'h20, access_edge, "no flag in the write's cycle");
+      meet_write(FLAG_UV, 'h40, access_edge - 1, "uv_overflow a cycle before the write");
+      meet_write(FLAG_UV, 'h40, access_edge, "uv_overflow in the write's cycle");
+      meet_write(FLAG_UV, 'h40, access_edge + 1, "uv_overflow a cycle after the write");
+      meet_write(FLAG_X | FLAG_UV, 'h60, access_edge, "both flags in the write's cycle");
+      meet_write(FLAG_X, 'h40, access_edge, "x_overflow in the cycle of a write to UV_OVERFLOW");
+      meet_write(FLAG_UV, 'h20, access_edge, "uv_overflow in the cycle of a write to X_OVERFLOW");
+    end
+    ready_low = 0;
+    reg_write(A_STATUS, 'h60);
+    overflow_status(0, 0, "after the timed writes");
+
+    // core reset
+    step("a core reset with flagged records held, then a STATUS read in its first pclk cycle");
+    overflow_event('{FLAG_X | FLAG_UV}, 1);
+    wait_idle(5000, "ahead of the core reset");
+    overflow_status(1, 1, "ahead of the core reset");
+    overflow_event('{FLAG_X, FLAG_UV});
+    hold_record(FLAG_X, "record held across the core reset");
+    core_reset(100.0);
+    overflow_status(0, 0, "in the first pclk cycle after the core reset");
+    ready_low = 0;
+    start_run();
+    push_sync(overflow_number);
+    overflow_number++;
+    overflow_event('{0, FLAG_UV});
+    wait_idle(5000, "after the core reset");
+    overflow_status(0, 1, "after a record with uv_overflow following the core reset");
+
+    // APB reset
+    step("an APB reset with a bit set and a flagged record held, then a STATUS read in its first pclk cycle");
+    overflow_event('{0}, 1);
+    wait_idle(5000, "ahead of the APB reset");
+    overflow_event('{FLAG_X});
+    hold_record(FLAG_X, "record held across the APB reset");
+    apb_reset(100.0);
+    overflow_status(0, 1, "in the first pclk cycle after an APB reset");
+    release_record("record held across the APB reset");
+    overflow_status(1, 1, "after the record held across the APB reset was taken");
+    apb_reset(100.0);
+    overflow_status(1, 1, "in the first pclk cycle after a second APB reset");
+    ready_low = 0;
+    reg_write(A_STATUS, 'h67);
+    overflow_status(0, 0, "after a write of 1 to every sticky bit");
+    wait_idle(5000, "end of the overflow test");
+
+    $display("[%0t] overflow: X_OVERFLOW and UV_OVERFLOW checked in %0d STATUS reads, %0d reads and %0d writes timed against a record, access cycle at clk edge %0d",
+             $time, status_reads, timed_reads, timed_writes, access_edge);
+  endtask
+
   // ---------------------------------------------------------------- main
 
   initial begin
@@ -2800,6 +3149,7 @@
     seed_gap_pct = 0;
     ready_pct = 100;
     ready_low = 0;
+    ready_pulse_cycle = -1;
     release_edges = 0;
     expect_fail_pin = 0;
     pin_hold = 0;
@@ -2821,12 +3171,19 @@
         test_registers();
         // a BIST run with the fault that the run names, in a hit-buffer bank
         if ($test$plusargs("fault_macro=")) test_bist(1);
+        // the overflow bits of ECO 1, from a core reset
+        if ($test$plusargs("overflow")) begin
+          stop_run();
+          core_reset(100.0);
+          test_overflow();
+        end
       end
       "resets": test_resets();
       "review": test_review();
       "cases": test_cases();
       "backpressure": test_backpressure();
       "slots": test_slots();
+      "overflow": test_overflow();
       default: check(0, $sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/htf_stimulus.sv
+++ b/tb/htf_stimulus.sv
@@ -747,6 +747,43 @@
           if (counts[j][b] != 0) foreach (hyps[h]) slot_vote(position, hyps[h], j, b, counts[j][b]);
     endfunction
 
+    // slot geometry at an x threshold of 1, with stereo windows of 200 units, bins of 4 units and a
+    // stereo threshold of 1
+    function void overflow_geometry();
+      slot_geometry(1);
+      for (int s = 0; s < 6; s++) begin
+        target.scale[uv_layer(s)] = 'h100;
+        target.win[uv_layer(s)] = 200;
+      end
+      target.uvthr = 1;
+    endfunction
+
+    // A seed with a track of six x layers in bin 128 of one lane and a stereo hit in bin 128 of
+    // three stereo layers. An x overflow adds four lone bins to x layer 0 of the track's lane, and a
+    // stereo overflow puts five stereo layers in five bins, so that five bins need the four slots.
+    function bit [63:0] overflow_seed(int position, int id, bit x_overflow, bit uv_overflow);
+      bit [63:0] seed;
+      seed_result_t result;
+      int hyp;
+      int x_bins[4] = '{30, 90, 170, 230};
+      int stereo_bins[5] = '{100, 112, 124, 136, 148};
+      seed = slot_seed(position, id);
+      hyp = id % NHYP;
+      slot_track(position, hyp, 128, 0, 5);
+      if (x_overflow) foreach (x_bins[k]) slot_vote(position, hyp, 0, x_bins[k]);
+
+      // place the stereo hits around the x candidate's prediction
+      result = htf_model::compute_seed(target, ev_model(0), seed);
+      if (!result.x_found) return seed;
+      for (int s = 0; s < 6; s++) begin
+        longint px;
+        px = htf_model::stereo_pred(target, uv_layer(s), result.hyp, result.x_bin, seed);
+        if (uv_overflow && s < 5) ev_add(uv_layer(s), px + 4 * (stereo_bins[s] - 128));
+        else if (!uv_overflow && s < 3) ev_add(uv_layer(s), px);
+      end
+      return seed;
+    endfunction
+
     // x windows of 3,300 units (WIN 1,100 either side of hypotheses 100 apart) and bins of 32 units
     function void edge_geometry();
       workload_geometry();
--- a/model/htf_model.sv
+++ b/model/htf_model.sv
@@ -348,6 +348,8 @@
     bit st_order;
     bit st_bank_full;
     bit st_mismatch;
+    bit st_x_overflow;
+    bit st_uv_overflow;
     longint cnt_seeds;
     // CNT_STREAM and CNT_READS follow the read schedule, so the model keeps
     // only their least value, one read for each bank word of window hits.
@@ -419,6 +421,8 @@
       st_order = 0;
       st_bank_full = 0;
       st_mismatch = 0;
+      st_x_overflow = 0;
+      st_uv_overflow = 0;
       clear_counters();
       hit_pending.delete();
       seed_pending.delete();
@@ -442,6 +446,8 @@
         if (data[0]) st_order = 0;
         if (data[1]) st_bank_full = 0;
         if (data[2]) st_mismatch = 0;
+        if (data[5]) st_x_overflow = 0;
+        if (data[6]) st_uv_overflow = 0;
         return 0;
       end
       if (addr == A_BIST_CTRL) return 0;
@@ -495,7 +501,7 @@
       if (addr == A_CTRL) return int'(run);
       if (addr == A_STATUS) begin
         mask = 'hFFFFFFE7;
-        return {st_mismatch, st_bank_full, st_order};
+        return {st_uv_overflow, st_x_overflow, 2'b00, st_mismatch, st_bank_full, st_order};
       end
       if (addr == A_THRESH) return (cfg.uvthr << 4) | cfg.xthr;
       if (addr == A_CNT_SEEDS) return int'(cnt_seeds);
@@ -520,6 +526,12 @@
       return 0;
     endfunction
 
+    // a record taken on the output bus
+    function void record_out(bit [63:0] rec);
+      if (rec[3]) st_x_overflow = 1;
+      if (rec[4]) st_uv_overflow = 1;
+    endfunction
+
     // a word taken on hits-in
     function void hit_word(bit [31:0] word);
       hit_pending.push_back(word);
