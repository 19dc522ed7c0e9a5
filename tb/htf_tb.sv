// Naivasha-HTF top-level testbench

`timescale 1ns/1ps

`ifndef HTF_LANES
`define HTF_LANES 3
`endif

module htf_tb;
  import htf_model_pkg::*;
  import htf_tb_pkg::*;

  // lanes, hypotheses and BIST macros of the build
  localparam int LANES = `HTF_LANES;
  localparam int NHYP = 4 * LANES;
  localparam int MACROS = 4 + NHYP;

  // clocks and resets
  real  period_ns;
  real  pclk_phase_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // APB
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        bist_done;
  logic        bist_fail;

  // scan
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // data buses
  logic [63:0] cand_data;
  logic        cand_valid;
  logic        cand_ready;
  logic [31:0] hit_data;
  logic        hit_valid;
  logic        hit_ready;
  logic [63:0] seed_data;
  logic        seed_valid;
  logic        seed_ready;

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
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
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

  htf_model model;
  htf_stimulus stim;
  string test_name;
  int unsigned seed_value;
  int errors;
  longint cycle;

  // checks
  function automatic void check(bit condition, string message);
    if (condition) return;
    errors++;
    if (errors <= 20) $display("[%0t] ERROR %s", $time, message);
  endfunction

  // A stop request lets the clock finish its high phase and then holds it low.
  bit clk_stop;
  bit pclk_stop;

  initial begin
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      if (!clk_stop || clk) clk = ~clk;
    end
  end

  // The pclk period is 20 ns unless a run sets +pclk_ns.
  real pclk_ns;

  initial begin
    pclk_ns = 20.0;
    void'($value$plusargs("pclk_ns=%f", pclk_ns));
    pclk = 0;
    #(pclk_phase_ns);
    forever begin
      #(pclk_ns / 2.0);
      if (!pclk_stop || pclk) pclk = ~pclk;
    end
  end

  // watchdog
  real watchdog_us;
  initial begin
    watchdog_us = 6000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("[%0t] ERROR watchdog expired in test %s", $time, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // ---------------------------------------------------------------- link side

  htf_word_queue hit_q;
  htf_word_queue seed_q;
  int  hit_gap_pct;
  int  seed_gap_pct;
  int  ready_pct;
  bit  ready_low;
  longint ready_pulse_cycle;
  int  release_edges;
  bit  reset_checks_on;
  bit  run_low;
  int  hits_taken;
  int  seeds_taken;
  int  records_seen;
  int  max_outstanding;
  int  record_flags[8];
  bit  first_after_resync;
  int  resume_event;

  // latency log
  int  log_latency[$];
  int  log_window[$];
  bit  log_held[$];
  longint held_cycles;
  longint held_at_accept[longint];
  int  log_event[$];
  int  log_seed[$];
  longint log_accept[$];
  longint log_delivered[$];
  bit [63:0] log_record[$];
  longint last_record_cycle;

  function automatic string fields(bit [63:0] r);
    return $sformatf("track %0d x %0d uv %0d xovf %0d uvovf %0d trunc %0d full %0d id %0d ev %0d hyp %0d xbin %0d xl %0d xv %0d uvbin %0d uvl %0d uvv %0d",
                     r[0], r[1], r[2], r[3], r[4], r[5], r[6], r[15:8], r[23:16], r[27:24], r[35:28],
                     r[38:36], r[42:39], r[50:43], r[53:51], r[57:54]);
  endfunction

  bit        hit_moved;
  bit        seed_moved;
  bit        next_hit_valid;
  bit [31:0] next_hit_data;
  bit        next_seed_valid;
  bit [63:0] next_seed_data;

  always @(posedge clk) begin
    cycle++;
    model.now = cycle;
    // Set each transfer flag in one assignment. The simulator's optimizer was seen to keep the
    // cleared value of a flag that is cleared first and set later in a branch.
    hit_moved = rst_n && release_edges >= 2 && hit_valid && hit_ready;
    seed_moved = rst_n && release_edges >= 2 && seed_valid && seed_ready;

    if (!rst_n || release_edges < 2) begin
      if (reset_checks_on) check(!hit_ready && !seed_ready && !cand_valid,
            $sformatf("ready or cand_valid high in core reset (rst_n %b, edge %0d after release, hit_ready %b seed_ready %b cand_valid %b)",
                      rst_n, release_edges, hit_ready, seed_ready, cand_valid));
      if (rst_n) release_edges++;
    end else begin
      // record out
      if (cand_valid && cand_ready) begin
        seed_result_t expect_rec;
        records_seen++;
        last_record_cycle = cycle;
        model.record_out(cand_data);
        if (model.expected.size() == 0) begin
          check(0, $sformatf("record with none expected: %h (%s)", cand_data, fields(cand_data)));
        end else begin
          expect_rec = model.expected.pop_front();
          check(cand_data == expect_rec.rec,
                $sformatf("record mismatch for seed %0d of event %0d\n  expected %h (%s)\n  seen     %h (%s)",
                          expect_rec.seed_id, expect_rec.event_number, expect_rec.rec, fields(expect_rec.rec),
                          cand_data, fields(cand_data)));
          if (first_after_resync) begin
            check(cand_data[23:16] == resume_event[7:0],
                  $sformatf("first record after resynchronization from event %0d, expected %0d",
                            cand_data[23:16], resume_event));
            first_after_resync = 0;
          end
          for (int f = 0; f < 7; f++) record_flags[f] += expect_rec.rec[f];
        log_latency.push_back(int'(cycle - expect_rec.accepted));
          log_window.push_back(expect_rec.x_window);
          log_held.push_back(!held_at_accept.exists(expect_rec.accepted) || held_at_accept[expect_rec.accepted] != held_cycles);
          log_event.push_back(expect_rec.event_number);
          log_seed.push_back(expect_rec.seed_id);
          log_accept.push_back(expect_rec.accepted);
          log_delivered.push_back(cycle);
          log_record.push_back(cand_data);
        end
      end

      // hits in
      if (hit_moved) begin
        hits_taken++;
        if (model.verbose) $display("[%0t] hit word %h, %0d queued", $time, hit_data, hit_q.size());
        hit_q.pop();
        model.hit_word(hit_data);
      end

      // records held by a low cand_ready
      if (cand_valid && !cand_ready) held_cycles++;

      // seeds in
      if (seed_moved) begin
        held_at_accept[cycle] = held_cycles;
        if (!seed_data[63]) seeds_taken++;
        if (model.verbose) $display("[%0t] seed word %h", $time, seed_data);
        seed_q.pop();
        model.seed_word(seed_data);
      end
      check(!(run_low && (hit_moved || seed_moved)), "word taken while CTRL.RUN is 0");
      if (model.expected.size() > max_outstanding) max_outstanding = model.expected.size();
      check(model.expected.size() <= 4,
            $sformatf("%0d seeds accepted without a record, more than the output queue holds", model.expected.size()));
    end

    // drive the next words
    next_hit_valid = hit_valid;
    next_hit_data = hit_data;
    if (!hit_valid || hit_moved) begin
      next_hit_valid = hit_q.size() != 0 && $urandom_range(99) >= hit_gap_pct;
      if (next_hit_valid) next_hit_data = hit_q.front();
    end
    next_seed_valid = seed_valid;
    next_seed_data = seed_data;
    if (!seed_valid || seed_moved) begin
      next_seed_valid = seed_q.size() != 0 && $urandom_range(99) >= seed_gap_pct;
      if (next_seed_valid) next_seed_data = seed_q.front();
    end
    hit_valid <= next_hit_valid;
    hit_data <= next_hit_data;
    seed_valid <= next_seed_valid;
    seed_data <= next_seed_data;
    cand_ready <= !ready_low && ($urandom_range(99) < ready_pct);

    // raise cand_ready for the one edge that ready_pulse_cycle names
    if (cycle + 1 == ready_pulse_cycle) cand_ready <= 1;
  end

  // ---------------------------------------------------------------- BIST pins

  bit  pin_done_prev;
  bit  pin_fail_prev;
  bit  expect_fail_pin;
  int  done_rises;
  int  pin_hold;

  always @(negedge pclk) begin
    if (presetn && reset_checks_on && pin_hold == 0) begin
      check(!(bist_fail && !bist_done), "bist_fail high with bist_done low");
      if (bist_done && !pin_done_prev) begin
        done_rises++;
        check(bist_fail == expect_fail_pin,
              $sformatf("bist_fail %b when bist_done rose, expected %b", bist_fail, expect_fail_pin));
      end
      if (bist_fail != pin_fail_prev && bist_done == pin_done_prev)
        check(0, "bist_fail changed without bist_done");
    end
    if (pin_hold > 0) pin_hold--;
    pin_done_prev = bist_done;
    pin_fail_prev = bist_fail;
  end

  // ---------------------------------------------------------------- APB

  bit apb_abort;

  // In scan mode the APB side runs from clk, so the bench drives it from clk too.
  bit apb_on_clk;

  task automatic apb_rise();
    if (apb_on_clk) @(posedge clk);
    else @(posedge pclk);
  endtask

  task automatic apb_fall();
    if (apb_on_clk) @(negedge clk);
    else @(negedge pclk);
  endtask

  task automatic apb_access(input bit write, input int addr, input int data,
                            output int rdata, output bit err, output bit done);
    int waited;
    done = 0;
    rdata = 0;
    err = 0;
    apb_rise();
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= addr[11:0];
    apb_pwdata <= data;
    apb_rise();
    apb_penable <= 1;
    waited = 0;
    forever begin
      apb_fall();
      if (apb_abort) break;
      if (apb_pready) begin
        rdata = apb_prdata;
        err = apb_pslverr;
        done = 1;
        break;
      end
      waited++;
      if (waited > 3000) begin
        check(0, $sformatf("APB access to %h never completed", addr));
        break;
      end
    end
    if (!apb_abort) apb_rise();
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic reg_write(int addr, int data);
    int rdata;
    bit err;
    bit done;
    bit refused;
    if (addr == A_CTRL && data[0]) run_low = 0;
    apb_access(1, addr, data, rdata, err, done);
    if (addr == A_CTRL && !data[0] && done) run_low = 1;
    if (model.verbose) $display("[%0t] APB write %h to %h, done %b, pslverr %b", $time, data, addr, done, err);
    if (!done) return;
    refused = model.listed(addr) ? (model.read_only(addr) ? 1 : model.reg_write(addr, data)) : 1;
    check(err == refused, $sformatf("write %h to %h: pslverr %b, expected %b", data, addr, err, refused));
  endtask

  task automatic reg_read(int addr, output int value);
    bit err;
    bit done;
    apb_access(0, addr, 0, value, err, done);
    check(err == !model.listed(addr), $sformatf("read of %h: pslverr %b", addr, err));
  endtask

  task automatic reg_check(int addr);
    int value;
    int expect_value;
    int mask;
    bit known;
    reg_read(addr, value);
    expect_value = model.reg_expect(addr, known, mask);
    if (known)
      check((value & mask) == (expect_value & mask),
            $sformatf("register %h reads %h, expected %h", addr, value, expect_value));
  endtask

  // ---------------------------------------------------------------- resets

  // a phase inside the cycle of a clock for an edge that lands clear of that clock's edges, also after length_ns
  function automatic real clear_phase(real period, real length_ns);
    real phase;
    real later;
    for (int attempt = 0; attempt < 100; attempt++) begin
      phase = 0.3 + $urandom_range(int'((period - 0.6) * 1000.0)) / 1000.0;
      later = phase + length_ns;
      later = later - period * $floor(later / period);
      if (later > 0.3 && later < period - 0.3) break;
    end
    return phase;
  endfunction

  task automatic core_reset(real length_ns);
    @(posedge clk);
    #(clear_phase(period_ns, length_ns));
    rst_n = 0;
    release_edges = 0;
    run_low = 1;
    model.core_reset();
    apb_hold_after_core_reset();
    #0.2;
    check(!cand_valid && !hit_ready && !seed_ready, "cand_valid or a ready still high 0.2 ns into the core reset");
    #(length_ns - 0.2);
    rst_n = 1;
    if (model.verbose) $display("[%0t] core reset released", $time);
  endtask

  // the pins fall after either reset, a few pclk cycles later for the core's
  task automatic apb_hold_after_core_reset();
    pin_hold = 8;
    expect_fail_pin = 0;
  endtask

  task automatic apb_reset(real length_ns);
    @(posedge pclk);
    #(clear_phase(20.0, length_ns));
    apb_reset_now(length_ns);
  endtask

  // assert the APB reset in this instant, and check that the APB outputs fall at once
  task automatic apb_reset_now(real length_ns);
    presetn = 0;
    apb_abort = 1;
    pin_hold = 2;
    apb_psel <= 0;
    apb_penable <= 0;
    #0.2;
    check(!apb_pready && !apb_pslverr && apb_prdata == 0 && !bist_done && !bist_fail,
          $sformatf("APB outputs 0.2 ns into the APB reset: pready %b pslverr %b prdata %h bist_done %b bist_fail %b",
                    apb_pready, apb_pslverr, apb_prdata, bist_done, bist_fail));
    #(length_ns - 0.2);
    presetn = 1;
    apb_abort = 0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic step(string what);
    $display("[%0t] %s: %s", $time, test_name, what);
  endtask

  // ---------------------------------------------------------------- configuration


  task automatic program_config(htf_config c);
    int value;
    for (int layer = 0; layer < 12; layer++) begin
      for (int field = 0; field < 6; field++) begin
        if (field == G_DZB && is_x_layer(layer)) continue;
        if (c.geom_value(layer, field) != model.cfg.geom_value(layer, field))
          reg_write(A_GEOM + 'h20 * layer + 4 * field, c.geom_value(layer, field));
      end
    end
    if (c.xthr != model.cfg.xthr || c.uvthr != model.cfg.uvthr) reg_write(A_THRESH, (c.uvthr << 4) | c.xthr);
  endtask

  task automatic start_run();
    program_config(stim.target);
    reg_write(A_CTRL, 1);
  endtask

  task automatic stop_run();
    reg_write(A_CTRL, 0);
  endtask

  // ---------------------------------------------------------------- events










  task automatic push_event(int number, bit [31:0] hits[$], bit [63:0] seeds[$], int seed_number = -1);
    foreach (hits[i]) hit_q.push(hits[i]);
    hit_q.push(stim.hit_eoe(number));
    foreach (seeds[i]) seed_q.push(seeds[i]);
    seed_q.push(stim.seed_eoe(seed_number < 0 ? number : seed_number));
  endtask

  task automatic push_sync(int number);
    hit_q.push(stim.hit_eoe(number));
    seed_q.push(stim.seed_eoe(number));
  endtask

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (hit_q.size() != 0 || seed_q.size() != 0 || model.expected.size() != 0 || hit_valid || seed_valid) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        check(0, $sformatf("%s: not idle after %0d cycles (%0d hit words, %0d seed words, %0d records left)",
                           what, limit, hit_q.size(), seed_q.size(), model.expected.size()));
        hit_q.clear();
        seed_q.clear();
        model.expected.delete();
        return;
      end
    end
    wait_cycles(4);
  endtask


  // ---------------------------------------------------------------- workload



  // one sustained-workload event: 16 seeds of 48 window hits in the odd regions, background in the even ones
  task automatic workload_event(int number, int seed_count = 16);
    bit [63:0] seeds[$];
    bit [31:0] words[$];
    check(stim.workload_event(number, seed_count, words, seeds), "workload event not built");
    push_event(number, words, seeds);
  endtask

  // Seeds whose records met a low cand_ready between accept and delivery are left out.
  function automatic int max_latency(int window, int first = 0);
    int worst;
    worst = 0;
    for (int i = first; i < log_latency.size(); i++)
      if ((window < 0 || log_window[i] == window) && !log_held[i] && log_latency[i] > worst) worst = log_latency[i];
    return worst;
  endfunction

  // cycles from accept to record out allowed for a seed with 48 x-window hits
  localparam int SEED_CYCLE_LIMIT = 120;

  // Worst cycles allowed for each case, each the worst that the case measures. A case above its
  // figure is an error because the design has slowed, while a seed above SEED_CYCLE_LIMIT alone is
  // only named.
  function automatic int case_cycle_limit(string name);
    case (name)
      "workload":                  return 113;
      "S3":                        return 118;
      "V3 and full banks":         return 113;
      "W1":                        return 117;
      "W3":                        return 119;
      "W3 top":                    return 118;
      "W2 2 2 2 2 2 38":           return 117;
      "W2 1 1 1 1 1 43":           return 116;
      "W2 3 3 3 3 3 33":           return 117;
      "W2 1 1 1 1 22 22":          return 118;
      "W2 4 4 4 4 16 16":          return 116;
      "W2 1 15 1 15 1 15":         return 116;
      "W2 0 0 0 0 0 48":           return 115;
      "W2 2 10 6 6 18 6":          return 120;
      "W2 2 6 18 6 6 10":          return 120;
      "W2 2 2 2 2 2 38 top":       return 117;
      "W2 1 1 1 1 1 43 top":       return 116;
      "W2 38 2 2 2 2 2 top":       return 117;
      "W2 43 1 1 1 1 1 top":       return 113;
      "W2 2 2 38 2 2 2 top":       return 117;
      "W2 1 1 43 1 1 1 top":       return 116;
      "W2 1 1 1 1 5 39 top":       return 116;
      "W2 3 3 3 3 3 33 top":       return 117;
      "W2 1 1 1 1 22 22 top":      return 117;
      "W2 4 4 4 4 16 16 top":      return 116;
      "W2 1 15 1 15 1 15 top":     return 116;
      "W2 2 10 6 6 18 6 top":      return 120;
      "W2 43 1 1 1 1 1":           return 113;
      default:                     return -1;
    endcase
  endfunction

  // the 48-hit seeds logged from first on, as cycles x seeds, with the worst, the count above the
  // limit and the worst held to its case's figure
  function automatic int latency_histogram(int first, string what, string name);
    int histogram[int];
    int late;
    int worst;
    int limit;
    string text;
    limit = case_cycle_limit(name);
    check(limit > 0, $sformatf("%s: no stated cycles for case %s", what, name));
    late = 0;
    worst = -1;
    for (int i = first; i < log_latency.size(); i++) begin
      if (log_window[i] != 48 || log_held[i]) continue;
      histogram[log_latency[i]]++;
      if (log_latency[i] > SEED_CYCLE_LIMIT) late++;
      if (worst < 0 || log_latency[i] > log_latency[worst]) worst = i;
    end
    text = "";
    foreach (histogram[latency]) text = {text, $sformatf(" %0dx%0d", latency, histogram[latency])};
    if (worst < 0) text = " none";
    else text = {text, $sformatf(", worst %0d (seed %0d of event %0d)", log_latency[worst], log_seed[worst], log_event[worst])};
    $display("[%0t] %s: seeds of 48 x-window hits out after (cycles x seeds)%s, %0d above %0d, case %s at most %0d",
             $time, what, text, late, SEED_CYCLE_LIMIT, name, limit);

    // hold the worst seed to the case's figure
    check(worst >= 0, $sformatf("%s: no seed of 48 x-window hits timed for case %s", what, name));
    if (worst >= 0 && limit > 0)
      check(log_latency[worst] <= limit,
            $sformatf("%s: worst seed %0d of event %0d out after %0d cycles, above the limit of %0d for case %s",
                      what, log_seed[worst], log_event[worst], log_latency[worst], limit, name));
    return worst;
  endfunction

  // the run as its plusargs name it
  function automatic string run_name();
    string name;
    string macro;
    name = {"test=", test_name};
    if ($test$plusargs("seed=")) name = {name, $sformatf(",seed=%0d", seed_value)};
    if ($value$plusargs("fault_macro=%s", macro)) name = {name, ",fault_macro=", macro};
    return name;
  endfunction

  // runs whose events always hold seeds of 48 x-window hits
  function automatic bit sends_full_seeds();
    return test_name inside {"workload", "bist", "bist_fault", "registers", "resets", "review", "cases", "backpressure"};
  endfunction

  // Name every seed of the run with 48 x-window hits above the limit, and print the worst as the
  // run's figure. A late seed is reported but not counted as an error, so that the run still passes
  // and sign-off judges its true worst seed against the goal. The cases' own figures are errors in
  // latency_histogram. Seeds whose records met a low cand_ready are left out, as in max_latency.
  function automatic void check_seed_cycles();
    int counted;
    int held;
    int late;
    int worst;
    counted = 0;
    held = 0;
    late = 0;
    worst = -1;
    for (int i = 0; i < log_latency.size(); i++) begin
      if (log_window[i] != 48) continue;
      if (log_held[i]) begin
        held++;
        continue;
      end
      counted++;
      if (worst < 0 || log_latency[i] > log_latency[worst]) worst = i;
      if (log_latency[i] <= SEED_CYCLE_LIMIT) continue;
      late++;
      $display("LATE %s: seed %0d of event %0d, accepted at cycle %0d, out after %0d cycles, above %0d",
               run_name(), log_seed[i], log_event[i], log_accept[i], log_latency[i], SEED_CYCLE_LIMIT);
    end
    if (worst < 0)
      $display("[%0t] %s: no seed of 48 x-window hits timed, %0d left out for a low cand_ready", $time, run_name(), held);
    else
      $display("[%0t] %s: %0d seeds of 48 x-window hits timed, %0d above %0d cycles, worst seed %0d of event %0d out after %0d cycles, %0d left out for a low cand_ready",
               $time, run_name(), counted, late, SEED_CYCLE_LIMIT, log_seed[worst], log_event[worst], log_latency[worst], held);
    if (counted > 0) $display("FIGURE seed_cycles %0d", max_latency(48));
    else check(!sends_full_seeds(), $sformatf("%s sends seeds of 48 x-window hits, but none was timed", run_name()));
  endfunction

  task automatic check_counters(longint records_before);
    int value;
    int stream;
    reg_read(A_CNT_SEEDS, value);
    check(value == model.cnt_seeds, $sformatf("CNT_SEEDS %0d, expected %0d", value, model.cnt_seeds));
    reg_read(A_CNT_RECORDS, value);
    check(value == records_seen - records_before, $sformatf("CNT_RECORDS %0d, expected %0d", value, records_seen - records_before));
    // the bank is read in every cycle of a stream, so the two read the same
    reg_read(A_CNT_STREAM, stream);
    check(stream >= model.cnt_stream, $sformatf("CNT_STREAM %0d, below its least value %0d", stream, model.cnt_stream));
    reg_read(A_CNT_READS, value);
    check(value == stream, $sformatf("CNT_READS %0d, expected CNT_STREAM %0d", value, stream));
    reg_read(A_CNT_WINDOW, value);
    check(value == model.cnt_window, $sformatf("CNT_WINDOW %0d, expected %0d", value, model.cnt_window));
    for (int k = 0; k < NHYP; k++) begin
      reg_read(A_LANE_HITS + 4 * k, value);
      check(value == model.lane_hits[k], $sformatf("LANE_HITS_%0d %0d, expected CNT_WINDOW %0d", k, value, model.lane_hits[k]));
    end
  endtask

  // Both resets start high and fall at 1 ns, so that every asynchronous reset sees a real edge. From
  // a random start state a flop whose reset was already asserted clears only at the first clock edge,
  // so the outputs are judged from 20 ns on.
  task automatic power_up();
    #1.0;
    rst_n = 0;
    presetn = 0;
    release_edges = 0;
    #19.0;
    reset_checks_on = 1;
    #180.0;
    rst_n = 1;
    presetn = 1;
    wait_cycles(4);
    push_sync(0);
  endtask

  task automatic test_workload();
    int value;
    int stream;
    int lane_hits_min;
    longint start_cycle;
    int intervals;
    longint interval_sum;
    int events;
    longint window_total;
    events = 4;
    void'($value$plusargs("events=%d", events));
    stim.workload_geometry();
    program_config(stim.target);
    reg_write(A_CNT_CTRL, 1);
    reg_write(A_CTRL, 1);
    log_latency.delete();
    log_window.delete();
    log_held.delete();
    log_event.delete();
    log_seed.delete();
    log_accept.delete();
    log_delivered.delete();
    records_seen = 0;
    start_cycle = cycle;
    for (int e = 1; e <= events; e++) workload_event(e);
    wait_idle(4000 * events, "workload");
    $display("[%0t] workload: %0d records in %0d cycles", $time, records_seen, last_record_cycle - start_cycle);
    void'(latency_histogram(0, "workload", "workload"));

    // figures from the registers and the bench's own count
    check_counters(0);
    reg_read(A_CNT_STREAM, stream);
    lane_hits_min = 0;
    for (int k = 0; k < NHYP; k++) begin
      reg_read(A_LANE_HITS + 4 * k, value);
      if (k == 0 || value < lane_hits_min) lane_hits_min = value;
    end
    interval_sum = 0;
    intervals = 0;
    window_total = 0;
    for (int i = 0; i < log_latency.size(); i++) begin
      window_total += log_window[i];
      if (i > 0 && log_event[i] == log_event[i - 1] && log_window[i] == 48 && log_window[i - 1] == 48) begin
        interval_sum += log_accept[i] - log_accept[i - 1];
        intervals++;
      end
    end
    $display("FIGURE vote_rate_pct %0d", stream == 0 ? 0 : (100 * longint'(lane_hits_min)) / stream);
    $display("FIGURE seed_interval_cycles %0d", intervals == 0 ? 0 : (interval_sum + intervals - 1) / intervals);
    $display("FIGURE workload_hit_rate_pct %0d", (100 * window_total) / (last_record_cycle - start_cycle + 1));
  endtask

  // ---------------------------------------------------------------- BIST

  // March C- makes 10 accesses to each of 256 words on two ports, and the engine waits 8 cycles around
  // them. The register stages between the controller and the partition engines add 5 more. Every
  // engine runs in step with the partitions' own, so one engine that starts late lengthens the count.
  localparam int BIST_RUN_CYCLES = 10 * 256 * 2 + 8 + 5;

  int fault_m;
  int fault_addr;
  int fault_port;
  longint bist_measured;

  task automatic bist_run(bit check_results, string what);
    int value;
    int words_before;
    longint start;
    int waited;
    int earlier;
    earlier = done_rises;
    reg_write(A_BIST_CTRL, 1);
    model.bist_run();
    start = cycle;
    words_before = hits_taken + seeds_taken;
    waited = 0;
    while (!(bist_done && done_rises > earlier)) begin
      @(posedge clk);
      waited++;
      // Acceptance stops at the request, and the run alone outlasts this many cycles. The buses
      // resume a few cycles before bist_done rises, so the count is taken here.
      if (waited == BIST_RUN_CYCLES)
        check(hits_taken + seeds_taken == words_before,
              $sformatf("%s: %0d words taken after the BIST request", what, hits_taken + seeds_taken - words_before));
      if (waited > 20000) begin
        check(0, $sformatf("%s: bist_done never rose", what));
        return;
      end
    end
    bist_measured = cycle - start;
    reg_read(A_BIST_STATUS, value);
    check((value & 'hF) == (expect_fail_pin ? 3 : 1), $sformatf("%s: BIST_STATUS %h", what, value));
    reg_read(A_BIST_CYCLES, value);
    $display("[%0t] %s: BIST_CYCLES %0d, %0d cycles from the request to bist_done", $time, what, value, bist_measured);
    check(value >= 5120 && value <= bist_measured + 20, $sformatf("%s: BIST_CYCLES %0d out of range", what, value));
    check(value == BIST_RUN_CYCLES, $sformatf("%s: BIST_CYCLES %0d, expected %0d", what, value, BIST_RUN_CYCLES));
    if (!check_results) return;
    for (int m = 0; m < MACROS; m++) begin
      int expect_value;
      reg_read(A_BIST_RESULT + 4 * m, value);
      expect_value = htf_model::bist_result(m, expect_fail_pin ? fault_m : -1, fault_addr, fault_port);
      check(value == expect_value, $sformatf("%s: BIST_RESULT_%0d %h, expected %h", what, m, value, expect_value));
    end
  endtask

  task automatic small_event(int number, int seed_count);
    bit [63:0] seeds[$];
    bit [31:0] words[$];
    check(stim.small_event(number, seed_count, words, seeds), "small event not built");
    push_event(number, words, seeds);
  endtask

  task automatic test_bist(bit faulty);
    string path;
    fault_m = -1;
    fault_addr = 0;
    fault_port = 0;
    if (faulty) begin
      string port;
      void'($value$plusargs("fault_m=%d", fault_m));
      void'($value$plusargs("fault_addr=%d", fault_addr));
      port = "A";
      void'($value$plusargs("fault_port=%s", port));
      fault_port = port == "B" ? 1 : 0;
      check(fault_m >= 0 && $test$plusargs("fault_macro="), "bist_fault needs +fault_macro and +fault_m");
    end
    stim.workload_geometry();

    // a short event ahead of the run
    step("a short event ahead of the run");
    start_run();
    small_event(1, 4);
    wait_idle(5000, "event ahead of BIST");

    // the run
    step("the run");
    expect_fail_pin = faulty;
    bist_run(1, faulty ? "faulty BIST" : "clean BIST");
    if (!faulty) $display("FIGURE bist_cycles %0d", bist_measured);

    // a start during the run is ignored
    step("a start during the run is ignored");
    if (!faulty) begin
      int earlier;
      int value;
      earlier = done_rises;
      expect_fail_pin = 0;
      reg_write(A_BIST_CTRL, 1);
      model.bist_run();
      wait_cycles(300);
      reg_write(A_BIST_CTRL, 1);
      wait_cycles(300);
      reg_read(A_BIST_STATUS, value);
      check(value[3] == 1 || value[0] == 1, $sformatf("second BIST run not running, BIST_STATUS %h", value));
      while (done_rises == earlier) @(posedge clk);
      wait_cycles(6000);
      check(done_rises == earlier + 1, "a start during a run began another run");
    end

    // traffic resumes at a new event
    step("traffic resumes at a new event");
    if (!faulty) begin
      push_sync(1);
      small_event(2, 4);
      wait_idle(6000, "event after BIST");
    end

    // back-to-back runs from idle, then a request while seeds drain
    if (!faulty) begin
      step("back-to-back runs");
      bist_status_run("first of two runs", 0);
      bist_status_run("second of two runs", 1);
      push_sync(2);
      step("a request while seeds drain");
      workload_event(3, 8);
      wait_seeds(3);
      bist_status_run("BIST while seeds drain", 1);
      push_sync(4);
      small_event(5, 4);
      wait_idle(6000, "event after a run in the drain");
    end
  endtask

  // A clean run watched through BIST_STATUS and STATUS.BIST_BUSY. The drain ahead of a run is not
  // part of it, so BIST_CYCLES is the same after every run.
  task automatic bist_status_run(string what, bit read_in_run);
    int value;
    int state;
    int waited;
    int earlier;
    int words_before;
    earlier = done_rises;
    expect_fail_pin = 0;
    reg_write(A_BIST_CTRL, 1);
    model.bist_run();
    words_before = hits_taken + seeds_taken;

    // read the state just after the request
    reg_read(A_BIST_STATUS, state);
    reg_read(A_STATUS, value);
    $display("[%0t] %s: BIST_STATUS %h, STATUS %h after the request", $time, what, state, value);
    check(state[1] == 0 && (state[2] ^ state[3]) && !(state[3] && state[0]),
          $sformatf("%s: BIST_STATUS %h after the request, expected PENDING or RUNNING alone", what, state));
    check(value[4] == 1, $sformatf("%s: STATUS.BIST_BUSY low after the request (STATUS %h)", what, value));

    // read it again in mid-run
    if (read_in_run) begin
      wait_cycles(2000);
      reg_read(A_BIST_STATUS, state);
      reg_read(A_STATUS, value);
      check((state & 'hF) == 'h8, $sformatf("%s: BIST_STATUS %h in mid-run, expected RUNNING alone", what, state));
      check(value[4] == 1, $sformatf("%s: STATUS.BIST_BUSY low in mid-run (STATUS %h)", what, value));
    end
    check(hits_taken + seeds_taken == words_before,
          $sformatf("%s: %0d words taken after the BIST request", what, hits_taken + seeds_taken - words_before));

    // wait for the end and read the results
    waited = 0;
    while (!(bist_done && done_rises > earlier) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    check(waited < 20000, $sformatf("%s: bist_done never rose", what));
    reg_read(A_BIST_STATUS, state);
    check((state & 'hF) == 1, $sformatf("%s: BIST_STATUS %h after the run", what, state));
    reg_read(A_STATUS, value);
    check(value[4] == 0, $sformatf("%s: STATUS.BIST_BUSY high after the run (STATUS %h)", what, value));
    reg_read(A_BIST_CYCLES, value);
    $display("[%0t] %s: BIST_CYCLES %0d", $time, what, value);
    check(value == BIST_RUN_CYCLES, $sformatf("%s: BIST_CYCLES %0d, expected %0d", what, value, BIST_RUN_CYCLES));
    for (int m = 0; m < MACROS; m++) begin
      reg_read(A_BIST_RESULT + 4 * m, value);
      check(value == 0, $sformatf("%s: BIST_RESULT_%0d %h after a clean run", what, m, value));
    end
  endtask

  // ---------------------------------------------------------------- random traffic


  // random hits, tracks on some seeds, the odd bad word
  task automatic random_event(int number, bit big);
    bit [63:0] seeds[$];
    bit [31:0] words[$];
    check(stim.random_event(number, big, words, seeds), "random event not built");
    push_event(number, words, seeds);
  endtask

  task automatic test_random();
    int number;
    number = 1;
    for (int round = 0; round < 6; round++) begin
      stim.random_geometry();
      hit_gap_pct = $urandom_range(30);
      seed_gap_pct = $urandom_range(50);
      ready_pct = 40 + $urandom_range(60);
      stop_run();
      start_run();
      for (int e = 0; e < 6; e++) begin
        random_event(number, round == 1 && e == 2);
        number++;
      end
      wait_idle(40000, $sformatf("random round %0d", round));
      $display("[%0t] random round %0d done, %0d records", $time, round, records_seen);
    end
    for (int l = 0; l < 12; l++)
      for (int f = 0; f < 6; f++)
        if (!(f == G_DZB && is_x_layer(l))) reg_check(A_GEOM + 'h20 * l + 4 * f);
    reg_check(A_THRESH);
    reg_check(A_STATUS);
    check_counters(0);
  endtask

  // ---------------------------------------------------------------- registers

  task automatic test_registers();
    int value;
    int unlisted[$];
    int readonly[$];

    // reset values
    step("reset values");
    reg_check(A_ID);
    reg_check(A_CTRL);
    reg_check(A_STATUS);
    reg_check(A_THRESH);
    reg_read(A_BIST_STATUS, value);
    check(value == 0, $sformatf("BIST_STATUS %h after reset", value));
    reg_read(A_BIST_CYCLES, value);
    check(value == 0, $sformatf("BIST_CYCLES %h after reset", value));
    for (int m = 0; m < MACROS; m++) begin
      reg_read(A_BIST_RESULT + 4 * m, value);
      check(value == 0, $sformatf("BIST_RESULT_%0d %h after reset", m, value));
    end
    for (int a = A_CNT_SEEDS; a <= A_CNT_WINDOW; a += 4) reg_check(a);
    for (int k = 0; k < NHYP; k++) reg_check(A_LANE_HITS + 4 * k);
    for (int l = 0; l < 12; l++)
      for (int f = 0; f < 6; f++)
        if (!(f == G_DZB && is_x_layer(l))) reg_check(A_GEOM + 'h20 * l + 4 * f);

    // configuration written and read back
    step("configuration written and read back");
    for (int l = 0; l < 12; l++)
      for (int f = 0; f < 6; f++)
        if (!(f == G_DZB && is_x_layer(l))) begin
          reg_write(A_GEOM + 'h20 * l + 4 * f, $urandom());
          reg_check(A_GEOM + 'h20 * l + 4 * f);
        end
    reg_write(A_THRESH, $urandom());
    reg_check(A_THRESH);

    // unlisted addresses and read-only registers
    step("unlisted addresses and read-only registers");
    unlisted = '{'h01C, 'h078, 'h07C, A_LANE_HITS + 4 * NHYP, 'h0FC, 'h118, 'h11C, 'h278, 'h27C, 'h280, 'h800, 'hFFC};
    foreach (unlisted[i]) begin
      reg_read(unlisted[i], value);
      reg_write(unlisted[i], 'hFFFFFFFF);
    end
    readonly = '{A_ID, A_BIST_STATUS, A_BIST_CYCLES, A_BIST_RESULT, A_BIST_RESULT + 60, A_CNT_SEEDS, A_CNT_RECORDS,
                 A_CNT_STREAM, A_CNT_READS, A_CNT_WINDOW, A_LANE_HITS, A_LANE_HITS + 4 * (NHYP - 1)};
    foreach (readonly[i]) reg_write(readonly[i], 'h5A5A5A5A);
    reg_check(A_ID);
    reg_read(A_BIST_STATUS, value);
    check(value == 0, "BIST_STATUS changed by a refused write");
    reg_read(A_BIST_RESULT, value);
    check(value == 0, "BIST_RESULT_0 changed by a refused write");

    // refused configuration writes while RUN
    step("refused configuration writes while RUN");
    stim.workload_geometry();
    start_run();
    reg_write(A_THRESH, 'h12);
    reg_write(A_GEOM + 'h20 * 3 + 4 * G_STEP, 'h1234);
    reg_write(A_GEOM + 'h20 * 5 + 4 * G_DZB, 'h4321);
    reg_check(A_THRESH);
    reg_check(A_GEOM + 'h20 * 3 + 4 * G_STEP);
    reg_check(A_GEOM + 'h20 * 5 + 4 * G_DZB);
    reg_check(A_CTRL);

    // events with a bad order, a full bank and a mismatch, then RW1C
    step("events with a bad order, a full bank and a mismatch, then RW1C");
    reg_write(A_CNT_CTRL, 1);
    records_seen = 0;
    small_event(1, 3);
    wait_idle(5000, "event 1");
    reg_check(A_STATUS);
    begin
      bit [31:0] words[$];
      bit [63:0] seeds[$];
      stim.ev_clear();
      void'(stim.workload_region(3, 10, seeds));
      stim.ev_words(words);
      words.insert(10, {12'd0, 4'(words[9][19:16]), words[9][15:0] - 16'd5});
      push_event(2, words, seeds);
      wait_idle(5000, "event 2");
      reg_check(A_STATUS);
      stim.ev_clear();
      seeds.delete();
      void'(stim.workload_region(15, 20, seeds));
      for (int n = 0; n < 520; n++) stim.ev_add(x_layer(n % 5), 12 * n);
      stim.ev_words(words);
      push_event(3, words, seeds);
      wait_idle(8000, "event 3");
      reg_check(A_STATUS);
      stim.ev_clear();
      seeds.delete();
      void'(stim.workload_region(5, 30, seeds));
      stim.ev_words(words);
      push_event(4, words, seeds, 9);
      wait_idle(5000, "event 4");
      reg_check(A_STATUS);
    end
    check(model.st_order && model.st_bank_full && model.st_mismatch, "status flags not all raised by the bench");
    reg_write(A_STATUS, 0);
    reg_check(A_STATUS);
    reg_write(A_STATUS, 2);
    reg_check(A_STATUS);
    reg_write(A_STATUS, 5);
    reg_check(A_STATUS);

    // counters and their clear
    step("counters and their clear");
    check_counters(0);
    reg_write(A_CNT_CTRL, 1);
    records_seen = 0;
    check_counters(0);

    // nothing is taken while RUN is low
    step("nothing is taken while RUN is low");
    stop_run();
    begin
      int earlier;
      earlier = hits_taken + seeds_taken;
      push_sync(10);
      small_event(11, 2);
      wait_cycles(300);
      check(hits_taken + seeds_taken == earlier, "words taken while CTRL.RUN is 0");
      reg_write(A_CTRL, 1);
      wait_idle(6000, "event after RUN");
    end
  endtask

  // ---------------------------------------------------------------- resets

  // wait for a number of seeds of the current traffic to be accepted
  task automatic wait_seeds(int count);
    int target_count;
    int waited;
    target_count = seeds_taken + count;
    waited = 0;
    while (seeds_taken < target_count && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    check(waited < 20000, "seeds not accepted");
  endtask

  task automatic wait_hits(int count);
    int target_count;
    int waited;
    target_count = hits_taken + count;
    waited = 0;
    while (hits_taken < target_count && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    check(waited < 20000, "hits not accepted");
  endtask

  task automatic resume_after_core_reset(int number);
    int value;

    // an access in the first pclk cycle after the reset
    step("an access in the first pclk cycle after the reset");
    reg_read(A_CTRL, value);
    check(value == 0, $sformatf("CTRL %h after core reset", value));
    reg_read(A_BIST_STATUS, value);
    check(value == 0, $sformatf("BIST_STATUS %h after core reset", value));
    start_run();
  endtask

  task automatic test_resets();
    int number;
    int value;
    int rdata;
    bit err;
    bit done;
    stim.workload_geometry();
    start_run();
    number = 1;

    // core reset alone in mid-traffic, in the load and in the seeds
    step("core reset alone in mid-traffic, in the load and in the seeds");
    for (int pass = 0; pass < 2; pass++) begin
      ready_pct = 70;
      for (int e = 0; e < 3; e++) workload_event(number + e, 6);
      number += 3;
      if (pass == 0) wait_hits(150);
      else wait_seeds(3);
      #($urandom_range(8000) / 1000.0);
      core_reset(100.0);
      resume_after_core_reset(number);
      for (int e = 0; e < 2; e++) workload_event(number + e, 4);
      number += 2;
      wait_idle(30000, $sformatf("core reset pass %0d", pass));
    end

    // core resets swept over the cycles around a seed's x candidate
    step("core resets swept over the cycles around a seed's x candidate");
    stop_run();
    stim.slot_geometry(2);
    start_run();
    for (int delay = 22; delay < 46; delay++) begin
      for (int e = 0; e < 3; e++) begin
        bit [31:0] words[$];
        bit [63:0] seeds[$];
        stim.ev_clear();
        seeds.push_back(stim.slot_seed(e, delay));
        stim.slot_track(e, (delay + e) % NHYP, 90 + e, 0, 5);
        stim.ev_words(words);
        push_event(number, words, seeds);
        number++;
        if (e == 0) begin
          wait_seeds(1);
          wait_cycles(delay);
          core_reset(100.0);
          resume_after_core_reset(number);
        end
      end
      wait_idle(5000, $sformatf("core reset %0d cycles after an accept", delay));
    end
    stop_run();
    stim.workload_geometry();
    start_run();

    // APB reset alone in mid-traffic, then an access in its first cycle
    step("APB reset alone in mid-traffic, then an access in its first cycle");
    for (int e = 0; e < 2; e++) workload_event(number + e, 6);
    number += 2;
    wait_seeds(2);
    #($urandom_range(20000) / 1000.0);
    apb_reset(100.0);
    reg_check(A_THRESH);
    check(!bist_done && !bist_fail, "BIST pins high after the APB reset");
    reg_check(A_CTRL);
    wait_idle(30000, "APB reset");

    // both resets together at the minimum length, from traffic
    step("both resets together at the minimum length, from traffic");
    for (int e = 0; e < 2; e++) workload_event(number + e, 6);
    number += 2;
    wait_seeds(3);
    fork
      core_reset(100.0);
      apb_reset(100.0);
    join
    resume_after_core_reset(number);
    for (int e = 0; e < 2; e++) workload_event(number + e, 4);
    number += 2;
    wait_idle(30000, "both resets");

    // an APB reset in each pclk cycle of a write and of a read
    step("an APB reset in each pclk cycle of a write and of a read");
    stop_run();
    for (int at = 0; at < 6; at++) begin
      for (int write = 0; write < 2; write++) begin
        fork
          apb_access(write, A_GEOM + 4 * G_WIN, 'h100 + at, rdata, err, done);
          begin
            repeat (at) @(posedge pclk);
            apb_reset(100.0);
          end
        join
        // a write that reached the core has taken effect
        reg_read(A_GEOM + 4 * G_WIN, value);
        check(value == model.cfg.win[0] || (write && value == 'h100 + at),
              $sformatf("WIN_0 %h after an APB reset in cycle %0d of a %s", value, at, write ? "write" : "read"));
        if (write && value == 'h100 + at) void'(model.reg_write(A_GEOM + 4 * G_WIN, value));
        reg_check(A_ID);
      end
    end

    // an APB reset in the cycle that completes an access
    step("an APB reset in the cycle that completes an access");
    for (int write = 0; write < 2; write++) begin
      fork
        apb_access(write, A_GEOM + 4 * G_WIN, 'h200 + write, rdata, err, done);
        begin
          @(posedge apb_pready);
          #(1.0 + $urandom_range(8000) / 1000.0);
          apb_reset_now(100.0);
        end
      join
      if (write) void'(model.reg_write(A_GEOM + 4 * G_WIN, 'h200 + write));
      reg_check(A_GEOM + 4 * G_WIN);
      reg_check(A_ID);
    end

    // A core reset just after a write completes must still clear the register, so the
    // request in the core's synchronizer must not survive the reset.
    step("a core reset just after a write completes");
    stop_run();
    fork
      apb_access(1, A_THRESH, 'h25, rdata, err, done);
      begin
        @(posedge apb_pready);
        core_reset(100.0);
      end
    join
    check(done && !err, "THRESH write ahead of the core reset did not complete");
    reg_check(A_THRESH);
    reg_check(A_CTRL);

    // a core reset in each pclk cycle of a read and of a write
    step("a core reset in each pclk cycle of a read and of a write");
    for (int at = 0; at < 6; at++) begin
      for (int write = 0; write < 2; write++) begin
        int old_value;
        stop_run();
        reg_write(A_THRESH, 'h12);
        old_value = 'h12;
        fork
          apb_access(write, A_THRESH, 'h25, rdata, err, done);
          begin
            @(posedge pclk);
            repeat (at) @(posedge pclk);
            core_reset(100.0);
          end
        join
        check(done && !err, $sformatf("access with a core reset in cycle %0d did not complete", at));
        if (!write)
          check(rdata == 'h34 || (at > 0 && rdata == old_value),
                $sformatf("read of THRESH %h with a core reset in cycle %0d", rdata, at));
        reg_read(A_THRESH, value);
        check(value == 'h34 || (write && value == 'h25),
              $sformatf("THRESH %h after a core reset in cycle %0d of a %s", value, at, write ? "write" : "read"));
        if (write && value == 'h25) void'(model.reg_write(A_THRESH, value));
      end
    end

    // a core reset in mid-BIST, then traffic and a clean run
    step("a core reset in mid-BIST, then traffic and a clean run");
    push_sync(number);
    number++;
    start_run();
    reg_write(A_BIST_CTRL, 1);
    wait_cycles(2000);
    core_reset(100.0);
    resume_after_core_reset(number);
    push_sync(number);
    number++;
    for (int e = 0; e < 2; e++) workload_event(number + e, 4);
    number += 2;
    wait_idle(30000, "after a core reset in BIST");
    expect_fail_pin = 0;
    bist_run(1, "BIST after a core reset in BIST");
    push_sync(number);
    number++;
    workload_event(number, 4);
    number++;
    wait_idle(30000, "after BIST");
    apb_reset(100.0);
    check(!bist_done && !bist_fail, "BIST pins high after the APB reset");

    // an APB reset with both clocks stopped, as a read completes and with the BIST pins high
    step("an APB reset with both clocks stopped, as a read completes");
    wait_cycles(20);
    check(bist_done, "bist_done low ahead of the stopped APB reset");
    fork
      begin
        apb_access(0, A_ID, 0, rdata, err, done);
      end
      begin
        @(posedge apb_pready);
        #1.0;
        stop_clocks();
        check(apb_pready && apb_prdata == ID_VALUE, $sformatf("read of ID not completing as the clocks stop: pready %b prdata %h",
                                                               apb_pready, apb_prdata));
        apb_reset_stopped();
        start_clocks();
      end
    join
    check(done && !err && rdata == ID_VALUE, $sformatf("read of ID across the stopped APB reset: done %b pslverr %b data %h", done, err, rdata));
    reg_check(A_ID);
    reg_check(A_THRESH);

    // an APB reset with both clocks stopped and a write waiting
    step("an APB reset with both clocks stopped and a write waiting");
    stop_run();
    fork
      apb_access(1, A_GEOM + 4 * G_WIN, 'h321, rdata, err, done);
      begin
        repeat (2) @(posedge pclk);
        #1.0;
        stop_clocks();
        apb_abort = 1;
        apb_reset_stopped();
        start_clocks();
      end
    join
    apb_abort = 0;
    check(!done, "write completed across an APB reset");
    reg_read(A_GEOM + 4 * G_WIN, value);
    check(value == model.cfg.win[0] || value == 'h321, $sformatf("WIN_0 %h after an APB reset with the clocks stopped", value));
    if (value == 'h321) void'(model.reg_write(A_GEOM + 4 * G_WIN, value));
    reg_check(A_ID);
    reg_check(A_CTRL);

    // Core resets with both clocks stopped, with records held in the queue, the next event
    // loading and a read waiting. The short first event lets the second load behind its records.
    for (int restart = 0; restart < 2; restart++) begin
      step(restart ? "a core reset from stopped clocks, released with the clocks running"
                   : "a core reset asserted and released with both clocks stopped");
      stop_run();
      program_config(stim.target);
      reg_write(A_THRESH, 'h12);
      reg_write(A_CTRL, 1);
      ready_low = 1;
      small_event(number, 2);
      workload_event(number + 1, 16);
      number += 2;
      value = 0;
      while (!(cand_valid && hit_ready) && value < 3000) begin
        @(posedge clk);
        value++;
      end
      check(cand_valid && hit_ready, "no record queued and no load running ahead of the stopped core reset");
      fork
        apb_access(0, A_THRESH, 0, rdata, err, done);
        begin
          repeat (2) @(posedge pclk);
          #1.0;
          core_reset_stopped(restart);
        end
      join
      ready_low = 0;
      check(done && !err && rdata == 'h34,
            $sformatf("read of THRESH waiting across the stopped core reset: done %b pslverr %b data %h, expected 34", done, err, rdata));
      check_reset_registers(restart ? "after a stopped core reset released with clocks" : "after a stopped core reset");
      resume_after_core_reset(number);
      for (int e = 0; e < 2; e++) workload_event(number + e, 4);
      number += 2;
      wait_idle(30000, "after a core reset with the clocks stopped");
    end

    // scan mode holds every macro clock off, through loads, scrubs and a BIST request
    step("macro clocks held off in scan mode");
    scan_mode_traffic(number);
    number += 4;

    // resets in scan mode, with both clocks stopped at each cycle of an APB write
    step("resets in scan mode with both clocks stopped, at each cycle of an APB write");
    scan_mode_resets(number);
    number += 2;
  endtask

  // ---------------------------------------------------------------- stopped clocks and scan mode

  // stop both clocks low, clear of their edges
  task automatic stop_clocks();
    clk_stop = 1;
    pclk_stop = 1;
    #25.0;
    check(!clk && !pclk, "clocks not stopped low");
  endtask

  task automatic start_clocks();
    clk_stop = 0;
    pclk_stop = 0;
  endtask

  function automatic void check_core_outputs(string when);
    check(!hit_ready && !seed_ready && !cand_valid,
          $sformatf("%s: hit_ready %b seed_ready %b cand_valid %b", when, hit_ready, seed_ready, cand_valid));
  endfunction

  // The reset is asserted with no clock running, so only an asynchronous reset clears the
  // outputs. Either it is released before the clocks restart, or the clocks run through its end.
  task automatic core_reset_stopped(bit restart_in_reset);
    $display("[%0t] core reset with the clocks stopped: hit_ready %b seed_ready %b cand_valid %b", $time, hit_ready, seed_ready, cand_valid);
    stop_clocks();
    rst_n = 0;
    release_edges = 0;
    run_low = 1;
    model.core_reset();
    apb_hold_after_core_reset();
    #0.2;
    check_core_outputs("0.2 ns into a core reset with the clocks stopped");
    #100.0;
    check_core_outputs("100 ns into a core reset with the clocks stopped");
    check(!apb_pready, "apb_pready high in a core reset");
    if (restart_in_reset) begin
      start_clocks();
      wait_cycles(12);
      #(2.0);
    end
    rst_n = 1;
    #1.0;
    check_core_outputs("after the core reset's release, before the next clock edge");
    check(!apb_pready, "apb_pready high before the core has left reset");
    if (!restart_in_reset) begin
      #10.0;
      check_core_outputs("10 ns after the core reset's release with the clocks stopped");
      start_clocks();
    end
  endtask

  task automatic apb_reset_stopped();
    presetn = 0;
    pin_hold = 2;
    apb_psel <= 0;
    apb_penable <= 0;
    #0.2;
    check(!apb_pready && !apb_pslverr && apb_prdata == 0 && !bist_done && !bist_fail,
          $sformatf("APB outputs 0.2 ns into an APB reset with the clocks stopped: pready %b pslverr %b prdata %h bist_done %b bist_fail %b",
                    apb_pready, apb_pslverr, apb_prdata, bist_done, bist_fail));
    #100.0;
    presetn = 1;
    #1.0;
    check(!apb_pready && !apb_pslverr && apb_prdata == 0 && !bist_done && !bist_fail,
          $sformatf("APB outputs after the APB reset's release, before the next clock edge: pready %b pslverr %b prdata %h bist_done %b bist_fail %b",
                    apb_pready, apb_pslverr, apb_prdata, bist_done, bist_fail));
  endtask

  // every register at its reset value, read before RUN is set again
  task automatic check_reset_registers(string when);
    int value;
    reg_check(A_ID);
    reg_check(A_CTRL);
    reg_check(A_STATUS);
    reg_check(A_THRESH);
    reg_read(A_BIST_STATUS, value);
    check(value == 0, $sformatf("BIST_STATUS %h %s", value, when));
    reg_read(A_BIST_CYCLES, value);
    check(value == 0, $sformatf("BIST_CYCLES %0d %s", value, when));
    for (int m = 0; m < MACROS; m++) begin
      reg_read(A_BIST_RESULT + 4 * m, value);
      check(value == 0, $sformatf("BIST_RESULT_%0d %h %s", m, value, when));
    end
    for (int a = A_CNT_SEEDS; a <= A_CNT_WINDOW; a += 4) reg_check(a);
    for (int k = 0; k < NHYP; k++) reg_check(A_LANE_HITS + 4 * k);
    for (int l = 0; l < 12; l++)
      for (int f = 0; f < 6; f++)
        if (!(f == G_DZB && is_x_layer(l))) reg_check(A_GEOM + 'h20 * l + 4 * f);
  endtask

  // Scan mode with scan_en low: events load, histograms are scrubbed and a BIST run is asked
  // for, and the macro models fail on any clock edge. BIST results in scan mode are not
  // defined, so both resets end the mode and a clean run follows.
  task automatic scan_mode_traffic(int number);
    int value;
    wait_idle(30000, "ahead of scan mode");
    @(negedge clk);
    #1.0;
    scan_mode = 1;
    htf_macro_probe_pkg::scan_mode = 1;
    apb_on_clk = 1;
    pin_hold = 1 << 30;
    wait_cycles(20);

    // load two events without seeds
    for (int e = 0; e < 2; e++) begin
      bit [31:0] words[$];
      bit [63:0] seeds[$];
      stim.ev_clear();
      for (int n = 0; n < 40; n++) stim.ev_add(n % 12, 1000 * n + 7 * e);
      stim.ev_words(words);
      push_event(number + e, words, seeds);
    end
    wait_idle(20000, "events in scan mode");
    wait_cycles(400);

    // ask for a run
    reg_write(A_BIST_CTRL, 1);
    model.bist_run();
    wait_cycles(200);
    reg_read(A_BIST_STATUS, value);
    $display("[%0t] scan mode: BIST_STATUS %h 200 cycles after the request", $time, value);
    wait_cycles(6000);

    // leave scan mode through both resets
    @(negedge clk);
    #1.0;
    scan_mode = 0;
    htf_macro_probe_pkg::scan_mode = 0;
    apb_on_clk = 0;
    pin_hold = 0;
    fork
      core_reset(100.0);
      apb_reset(100.0);
    join
    apb_hold_after_core_reset();
    resume_after_core_reset(number + 2);
    push_sync(number + 2);
    small_event(number + 3, 4);
    wait_idle(20000, "after scan mode");
    bist_run(1, "BIST after scan mode");
  endtask

  // In scan mode the resets reach every register straight from the pins, so a pulse of both
  // with the clocks stopped must leave the register interface as after any reset. Both clocks
  // stop at each cycle of an APB write in turn, so that the write's request stands at every
  // point of its crossing once. After the pulse, the first write is taken at once and read back.
  task automatic scan_mode_resets(int number);
    int rdata;
    bit err;
    bit done;
    wait_idle(30000, "ahead of the scan-mode resets");
    @(negedge clk);
    #1.0;
    scan_mode = 1;
    htf_macro_probe_pkg::scan_mode = 1;
    apb_on_clk = 1;
    pin_hold = 1 << 30;
    wait_cycles(20);
    for (int k = 1; k <= 12; k++) begin
      fork
        apb_access(1, A_THRESH, 'h25, rdata, err, done);
        begin
          repeat (k) @(posedge clk);
          #1.0;
          stop_clocks();
          apb_abort = 1;
          scan_reset_stopped(k);
          start_clocks();
        end
      join
      apb_abort = 0;
      reg_write(A_THRESH, (((k + 4) & 7) << 4) | (k & 7));
      reg_check(A_THRESH);
      reg_check(A_ID);
      reg_check(A_CTRL);
    end

    // leave scan mode through both resets
    @(negedge clk);
    #1.0;
    scan_mode = 0;
    htf_macro_probe_pkg::scan_mode = 0;
    apb_on_clk = 0;
    pin_hold = 0;
    fork
      core_reset(100.0);
      apb_reset(100.0);
    join
    apb_hold_after_core_reset();
    resume_after_core_reset(number);
    push_sync(number);
    small_event(number + 1, 4);
    wait_idle(20000, "after the scan-mode resets");
  endtask

  // both resets with the clocks stopped in scan mode, where they bypass the synchronizers
  task automatic scan_reset_stopped(int k);
    rst_n = 0;
    presetn = 0;
    release_edges = 0;
    run_low = 1;
    model.core_reset();
    apb_psel <= 0;
    apb_penable <= 0;
    #0.2;
    check_core_outputs($sformatf("0.2 ns into a scan-mode reset %0d cycles into a write", k));
    check(!apb_pready && !apb_pslverr && apb_prdata == 0,
          $sformatf("APB outputs 0.2 ns into a scan-mode reset: pready %b pslverr %b prdata %h", apb_pready, apb_pslverr, apb_prdata));
    #100.0;
    rst_n = 1;
    presetn = 1;
    #1.0;
    check_core_outputs("after a scan-mode reset's release, before the next clock edge");
    check(!apb_pready && !apb_pslverr && apb_prdata == 0,
          $sformatf("APB outputs after a scan-mode reset's release: pready %b pslverr %b prdata %h", apb_pready, apb_pslverr, apb_prdata));
  endtask

  // ---------------------------------------------------------------- design review cases


  task automatic directed_lane_event(int number, int variant, int id, output bit [63:0] seed);
    bit [63:0] seeds[$];
    bit [31:0] words[$];
    check(stim.directed_lane_event(number, variant, id, seed, words, seeds), "directed lane event not built");
    push_event(number, words, seeds);
  endtask

  // events of four seeds in the W1 sweep
  localparam int LEAD_EVENTS = 200;

  // events of two or three seeds for each skew of W2, and in W3
  localparam int BOUND_EVENTS = 12;
  localparam int BOUND_DRAWN_EVENTS = 60;

  task automatic test_review();
    int number;
    bit [63:0] seed;
    seed_result_t result;
    number = 1;

    // R7 split track and lone track, three tracks with noise
    step("R7 split track and lone track, three tracks with noise");
    stim.lane_geometry();
    start_run();
    directed_lane_event(number, 0, 1, seed);
    result = htf_model::compute_seed(stim.target, stim.ev_model(number), seed);
    check(result.x_found && result.hyp == 5 && result.x_bin == 40,
          $sformatf("R7 case built wrong: hyp %0d bin %0d", result.hyp, result.x_bin));
    number++;
    directed_lane_event(number, 1, 2, seed);
    result = htf_model::compute_seed(stim.target, stim.ev_model(number), seed);
    check(result.x_found && result.hyp == 5, "R7 three-track case built wrong");
    $display("[%0t] R7 three tracks: bin %0d, overflow %0d", $time, result.x_bin, result.rec[3]);
    number++;
    wait_idle(5000, "R7");

    // R2 back-to-back short events voting into the same bins, then 70 seeds in one event
    step("R2 back-to-back short events voting into the same bins, then 70 seeds in one event");
    stim.workload_geometry();
    stop_run();
    start_run();
    for (int pass = 0; pass < 3; pass++) begin
      for (int half = 0; half < 2; half++) begin
        bit [31:0] words[$];
        bit [63:0] seeds[$];
        stim.ev_clear();
        seed = stim.make_seed(4096 * 5 + 1500, 0, 0, 1);
        seeds.push_back(seed);
        for (int j = 0; j < 6; j++) begin
          longint pred;
          pred = htf_model::lane_pred(stim.target, x_layer(j), 3, seed);
          if (half == 0 || j < 4) stim.ev_add(x_layer(j), pred);
          if (half == 0) stim.ev_add(x_layer(j), pred + 1);
          stim.ev_add(x_layer(j), pred + 40 + $urandom_range(40));
          for (int n = 0; n < 5; n++) stim.ev_add(x_layer(j), 4096 * 9 + $urandom_range(4000));
        end
        stim.add_stereo(seeds, number, 2, 2);
        stim.ev_words(words);
        push_event(number, words, seeds);
        number++;
      end
    end
    wait_idle(20000, "R2 short events");
    begin
      bit [31:0] words[$];
      bit [63:0] seeds[$];
      stim.ev_clear();
      seed = stim.make_seed(4096 * 7 + 1500, 10, -10, 0);
      for (int j = 0; j < 6; j++) begin
        stim.ev_add(x_layer(j), htf_model::lane_pred(stim.target, x_layer(j), 7, seed));
        stim.ev_add(x_layer(j), htf_model::lane_pred(stim.target, x_layer(j), 7, seed) + 2);
      end
      for (int i = 0; i < 70; i++) seeds.push_back(stim.make_seed(4096 * 7 + 1500, 10, -10, i));
      stim.add_stereo(seeds, number, 1, 1);
      stim.ev_words(words);
      push_event(number, words, seeds);
      number++;
      wait_idle(20000, "R2 70 seeds");
    end

    // R6 event with no hits, with no seeds, full banks of 512 and 513, a core reset in the load
    step("R6 event with no hits, with no seeds, full banks of 512 and 513, a core reset in the load");
    begin
      bit [31:0] words[$];
      bit [63:0] seeds[$];
      seeds.push_back(stim.make_seed(30000, 0, 0, 1));
      seeds.push_back(stim.make_seed(50000, 0, 0, 2));
      push_event(number, words, seeds);
      number++;
      small_event(number, 0);
      number++;
      for (int extra = 0; extra < 2; extra++) begin
        stim.ev_clear();
        seeds.delete();
        for (int n = 0; n < 512 + extra; n++) stim.ev_add(x_layer(n / 86), 4096 * 15 + 4 * (n % 86) + 100);
        seeds.push_back(stim.make_seed(4096 * 15 + 100, 0, 0, 3));
        seeds.push_back(stim.make_seed(4096 * 15 + 300, 0, 0, 4));
        stim.ev_words(words);
        check(words.size() == 512 + extra, "R6 bank size built wrong");
        push_event(number, words, seeds);
        number++;
      end
      wait_idle(20000, "R6 empty and full events");
      small_event(number, 4);
      number++;
      small_event(number, 4);
      number++;
      wait_hits(100);
      core_reset(100.0);
      resume_after_core_reset(number);
      small_event(number, 4);
      number++;
      wait_idle(20000, "R6 core reset in load");
    end

    // R10 a seed of 48 x-window hits and 40 stereo-window hits
    step("R10 a seed of 48 x-window hits and 40 stereo-window hits");
    begin
      bit [31:0] words[$];
      bit [63:0] seeds[$];
      int first;
      stim.ev_clear();
      void'(stim.workload_region(9, 1, seeds));
      void'(seeds.pop_back());
      stim.add_stereo(seeds, number, 7, 2);
      stim.ev_words(words);
      push_event(number, words, seeds);
      result = htf_model::compute_seed(stim.target, stim.ev_model(number), seeds[0]);
      check(result.x_window == 48 && result.uv_reads == 24 && result.rec[5], "R10 case built wrong");
      number++;
      first = log_latency.size();
      wait_idle(5000, "R10");
      $display("[%0t] R10 latency %0d cycles", $time, max_latency(-1, first));
    end

    // R4 BIST request in mid-load
    step("R4 BIST request in mid-load");
    workload_event(number, 8);
    number++;
    workload_event(number, 8);
    number++;
    workload_event(number, 8);
    number++;
    wait_seeds(8);
    wait_hits(200);
    expect_fail_pin = 0;
    bist_run(1, "R4 BIST in mid-load");
    resume_event = number - 1;
    first_after_resync = 1;
    workload_event(number, 8);
    number++;
    wait_idle(20000, "R4");
    check(!first_after_resync, "no record after the R4 BIST run");

    // use the S3 windows
    stop_run();
    stim.wide_geometry();
    start_run();

    // V3 hits below layer 0's window
    step("V3 a seed with 40 hits below layer 0's window in the window's first X-bank region");
    lead_seed_event(number, 120, '{40, 0, 0, 0, 0, 0}, "V3");
    number++;

    // W1 hits below every window, which the stream reads one word a cycle
    step("W1 800 seeds with the S3 windows and 0 to 6 hits below each window in its first X-bank region");
    lead_events(number, LEAD_EVENTS, 0, "W1");
    number += LEAD_EVENTS;
    step("W1 the listed lead events, each with a seed above 120 cycles in an earlier sweep");
    lead_events(number, LEAD_LIST_EVENTS, 1, "W1 listed");
    number += LEAD_LIST_EVENTS;

    // fill the X bank below the windows
    step("full X banks of one seed, with 464 hits below layer 0's window, below all six windows and below layer 5's window");
    lead_seed_event(number, 121, '{464, 0, 0, 0, 0, 0}, "464 hits below layer 0's window");
    number++;
    lead_seed_event(number, 122, '{78, 78, 77, 77, 77, 77}, "464 hits below the six windows");
    number++;
    lead_seed_event(number, 123, '{0, 0, 0, 0, 0, 464}, "464 hits below layer 5's window");
    number++;

    // W2 short or empty layers, each reading the 4 hits that the sampled index leaves below or around its window
    step("W2 seeds of 48 x-window hits skewed toward short or empty layers, 4 hits read below every window or around an empty one");
    for (int skew = 0; skew < BOUND_SKEWS; skew++) begin
      int layers;

      // A layout with window hits in fewer than 4 layers runs with that many as the x threshold, so
      // that its seeds still find an x candidate and make their 24 stereo reads.
      layers = 0;
      for (int j = 0; j < 6; j++) layers += BOUND_SKEW[skew][j] > 0;
      x_threshold(layers < 4 ? layers : 4);
      bound_events(number, skew, BOUND_TOP[skew], BOUND_EVENTS, skew_name(skew));
      number += BOUND_EVENTS;
    end
    x_threshold(4);

    // W3 drawn layouts with the same leads
    step("W3 seeds of 48 x-window hits drawn 1 to 16 a layer, 4 hits read below every window");
    bound_events(number, -1, 0, BOUND_DRAWN_EVENTS, "W3 drawn");
    number += BOUND_DRAWN_EVENTS;
    step("W3 the same layouts with the window hits at the top of every window");
    bound_events(number, -1, 1, BOUND_DRAWN_EVENTS, "W3 drawn top");
    number += BOUND_DRAWN_EVENTS;
  endtask

  // restart the run with another x threshold
  task automatic x_threshold(int threshold);
    if (stim.target.xthr == threshold) return;
    stop_run();
    stim.target.xthr = threshold;
    start_run();
    $display("[%0t] x threshold %0d", $time, threshold);
  endtask

  // a W2 case named by its window hits a layer and their place in the window
  function automatic string skew_name(int skew);
    string name;
    name = $sformatf("W2 %0d %0d %0d %0d %0d %0d", BOUND_SKEW[skew][0], BOUND_SKEW[skew][1], BOUND_SKEW[skew][2],
                     BOUND_SKEW[skew][3], BOUND_SKEW[skew][4], BOUND_SKEW[skew][5]);

    // Append the suffix in a statement of its own. Verilator types a ternary of two string literals
    // as a 32-bit vector, so an empty branch printed with %s comes out as four spaces.
    if (BOUND_TOP[skew]) name = {name, " top"};
    return name;
  endfunction

  // Send the bound events of one skew (drawn layouts when skew is negative), check every layer's
  // window hits and the hits read below and above its window, and name the worst seed with its
  // window hits, hits read below and tails.
  task automatic bound_events(int number, int skew, bit top, int count, string what);
    int shapes[$];
    int seeds_sent;
    int first;
    int worst;
    longint records_before;
    reg_write(A_CNT_CTRL, 1);
    records_before = records_seen;
    first = log_latency.size();
    seeds_sent = 0;
    for (int e = 0; e < count; e++) begin
      bit [31:0] words[$];
      bit [63:0] seeds[$];
      htf_event ev;
      stim.ev_clear();
      stim.bound_event(skew, e, top, seeds, shapes);
      stim.add_stereo(seeds, number + e, 4, 3);
      ev = stim.ev_model(number + e);
      foreach (seeds[i]) begin
        seed_result_t result;
        result = htf_model::compute_seed(stim.target, ev, seeds[i]);
        check(result.x_window == 48 && result.uv_reads == 24 && !ev.full,
              $sformatf("%s event %0d seed %0d built wrong: %0d x-window hits, %0d stereo reads, bank full %0d",
                        what, e, i, result.x_window, result.uv_reads, ev.full));
        for (int j = 0; j < 6; j++) begin
          int window;
          int read_below;
          int read_above;
          int region_below;
          int at;
          bit built;
          at = 18 * (seeds_sent + i);
          layer_counts(ev, seeds[i], j, window, read_below, read_above, region_below);
          built = window == shapes[at + j] && read_below == shapes[at + 6 + j] && region_below >= 8;

          // check that an empty window reads its 4 hits, the rest of them above it
          if (shapes[at + j] == 0) built &= read_above == 4 - shapes[at + 6 + j];
          check(built, $sformatf("%s event %0d seed %0d built wrong in x layer %0d: %0d window hits, %0d read below the window and %0d above it, %0d below it in its region",
                                 what, e, i, j, window, read_below, read_above, region_below));
        end
      end
      seeds_sent += seeds.size();
      stim.ev_words(words);
      push_event(number + e, words, seeds);
    end
    wait_idle(40000 * count, what);
    check_counters(records_before);
    check(log_latency.size() - first == seeds_sent,
          $sformatf("%s: %0d records of %0d seeds", what, log_latency.size() - first, seeds_sent));
    worst = latency_histogram(first, what, skew >= 0 ? skew_name(skew) : top ? "W3 top" : "W3");
    if (worst >= 0 && log_latency.size() - first == seeds_sent) begin
      int at;
      at = 18 * (worst - first);
      $display("[%0t] %s: worst seed %0d of event %0d, window hits %0d %0d %0d %0d %0d %0d, read below %0d %0d %0d %0d %0d %0d, tails %0d %0d %0d %0d %0d %0d",
               $time, what, log_seed[worst], log_event[worst], shapes[at], shapes[at + 1], shapes[at + 2], shapes[at + 3],
               shapes[at + 4], shapes[at + 5], shapes[at + 6], shapes[at + 7], shapes[at + 8], shapes[at + 9], shapes[at + 10],
               shapes[at + 11], shapes[at + 12], shapes[at + 13], shapes[at + 14], shapes[at + 15], shapes[at + 16],
               shapes[at + 17]);
    end
  endtask

  // Count, in x layer j of a seed, its window hits, the hits below and above the window in its read
  // range, and the hits below the window in the window's first X-bank region.
  function automatic void layer_counts(htf_event ev, bit [63:0] seed, int j, output int window, output int read_below,
                                       output int read_above, output int region_below);
    int unsigned reads[$];
    longint lo;
    longint hi;
    htf_model::x_window(stim.target, x_layer(j), seed, lo, hi);
    ev.read_range(x_layer(j), lo, hi, reads);
    window = 0;
    read_below = 0;
    read_above = 0;
    foreach (reads[i]) begin
      if (longint'(reads[i]) < lo) read_below++;
      else if (longint'(reads[i]) <= hi) window++;
      else read_above++;
    end
    region_below = 0;
    foreach (ev.xbank[i])
      if (((ev.xbank[i] >> 16) & 'hF) == x_layer(j) && longint'(ev.xbank[i] & 'hFFFF) < lo &&
          longint'((ev.xbank[i] & 'hFFFF) >> 11) == (lo >> 11))
        region_below++;
  endfunction

  // Check that every window of a lead seed has its 8 window hits and its leads below it in its first
  // region, of which the sampled index leaves at most 4 in the read range.
  function automatic void check_leads(htf_event ev, bit [63:0] seed, int leads[6], string what);
    int window;
    int read_below;
    int read_above;
    int region_below;
    for (int j = 0; j < 6; j++) begin
      layer_counts(ev, seed, j, window, read_below, read_above, region_below);
      check(window == 8 && region_below == leads[j] && read_below <= 4 && read_below <= leads[j],
            $sformatf("%s built wrong in x layer %0d: %0d window hits, %0d of %0d leads in the first region, %0d of them read",
                      what, j, window, region_below, leads[j], read_below));
    end
  endfunction

  // A seed with the S3 windows, leads[j] hits below the window of x layer j in the window's
  // first X-bank region, 8 window hits a layer and 24 stereo reads, in an event of its own. The
  // windows start 1,900 units into region 5, so up to 1,899 leads fit below each.
  task automatic lead_seed_event(int number, int id, int leads[6], string what);
    bit [31:0] words[$];
    bit [63:0] seeds[$];
    htf_event ev;
    seed_result_t result;
    longint records_before;
    int first;
    int total;
    stim.ev_clear();
    seeds.push_back(stim.make_seed(2048 * 5 + 1900 + 2177, 0, 0, id));
    total = 48;
    for (int j = 0; j < 6; j++) begin
      stim.lead_layer(seeds[0], j, leads[j], 0);
      total += leads[j];
    end
    stim.add_stereo(seeds, number, 4, 3);
    ev = stim.ev_model(number);
    result = htf_model::compute_seed(stim.target, ev, seeds[0]);
    check(result.x_window == 48 && result.uv_reads == 24 && ev.xbank.size() == total && !ev.full,
          $sformatf("%s built wrong: %0d x-window hits, %0d stereo reads, %0d x hits in the bank, bank full %0d",
                    what, result.x_window, result.uv_reads, ev.xbank.size(), ev.full));
    check_leads(ev, seeds[0], leads, what);
    stim.ev_words(words);
    reg_write(A_CNT_CTRL, 1);
    records_before = records_seen;
    first = log_latency.size();
    push_event(number, words, seeds);
    wait_idle(20000, what);
    check_counters(records_before);
    void'(latency_histogram(first, what, "V3 and full banks"));
  endtask

  // Send the W1 lead events, drawn or listed, compare the counters and name the seeds above the
  // limit with their hits below each window.
  task automatic lead_events(int number, int count, bit listed, string what);
    int leads[$];
    int logged;
    int first;
    longint records_before;
    reg_write(A_CNT_CTRL, 1);
    records_before = records_seen;
    first = log_latency.size();
    for (int e = 0; e < count; e++) begin
      bit [31:0] words[$];
      bit [63:0] seeds[$];
      htf_event ev;
      stim.ev_clear();
      if (listed) stim.lead_list_event(e, seeds, leads);
      else stim.lead_event(e, seeds, leads);
      stim.add_stereo(seeds, number + e, 4, 3);
      ev = stim.ev_model(number + e);
      foreach (seeds[i]) begin
        seed_result_t result;
        int seed_leads[6];
        result = htf_model::compute_seed(stim.target, ev, seeds[i]);
        check(result.x_window == 48 && result.uv_reads == 24 && !ev.full,
              $sformatf("%s event %0d seed %0d built wrong: %0d x-window hits, %0d stereo reads, bank full %0d",
                        what, e, i, result.x_window, result.uv_reads, ev.full));
        for (int j = 0; j < 6; j++) seed_leads[j] = leads[6 * (4 * e + i) + j];
        check_leads(ev, seeds[i], seed_leads, $sformatf("%s event %0d seed %0d", what, e, i));
      end
      stim.ev_words(words);
      push_event(number + e, words, seeds);
    end
    wait_idle(400000, what);
    check_counters(records_before);
    logged = log_latency.size() - first;
    check(logged == 4 * count, $sformatf("%s: %0d records of %0d seeds", what, logged, 4 * count));
    if (logged == 4 * count)
      for (int i = 0; i < logged; i++) begin
        if (log_latency[first + i] <= SEED_CYCLE_LIMIT) continue;
        $display("[%0t] %s: seed %0d of lead event %0d, %0d %0d %0d %0d %0d %0d hits below the windows, out after %0d cycles",
                 $time, what, i % 4, i / 4, leads[6 * i], leads[6 * i + 1], leads[6 * i + 2], leads[6 * i + 3],
                 leads[6 * i + 4], leads[6 * i + 5], log_latency[first + i]);
      end
    void'(latency_histogram(first, what, "W1"));
  endtask

  // ---------------------------------------------------------------- three cases

  // seeds and votes of the slot cases, gathered until an event is sent
  bit [63:0] slot_seeds[$];
  int        slot_number;
  int        slot_position;

  // slot cases of step (j), all at a threshold of 1
  localparam int EDGE_SLOT_CASES[11] = '{3, 4, 5, 27, 28, 29, 30, 36, 39, 40, 41};

  task automatic test_cases();
    int number;
    int first;
    number = 1;
    stim.workload_geometry();
    start_run();

    // (a) a core reset and a BIST start after half the seeds of an event
    step("(a) a core reset and a BIST start after half the seeds of an event");
    for (int variant = 0; variant < 2; variant++) begin
      for (int e = 0; e < 4; e++) workload_event(number + e, 8);
      wait_seeds(8 + 4);
      if (variant == 0) begin
        #($urandom_range(8000) / 1000.0);
        core_reset(100.0);
        resume_after_core_reset(number);
      end else begin
        expect_fail_pin = 0;
        bist_run(1, "case (a) BIST");
      end
      resume_event = number + 3;
      first_after_resync = 1;
      number += 4;
      wait_idle(30000, $sformatf("case (a) variant %0d", variant));
      check(!first_after_resync, "case (a): no record after resynchronization");
    end

    // (b) seeds of 6 x hits and 24 stereo hits back to back, then a 48-hit seed
    step("(b) seeds of 6 x hits and 24 stereo hits back to back, then a 48-hit seed");
    begin
      bit [31:0] words[$];
      bit [63:0] seeds[$];
      bit [63:0] last[$];
      bit [63:0] seed;
      stim.ev_clear();
      seed = stim.make_seed(4096 * 3 + 1500, 0, 0, 0);
      for (int j = 0; j < 6; j++) stim.ev_add(x_layer(j), htf_model::lane_pred(stim.target, x_layer(j), 4, seed));
      for (int i = 0; i < 6; i++) seeds.push_back(stim.make_seed(4096 * 3 + 1500, 0, 0, i));
      stim.add_stereo(seeds, number, 4, 1);
      void'(stim.workload_region(11, 6, last));
      void'(last.pop_back());
      stim.add_stereo(last, number, 2, 3);
      seeds.push_back(last[0]);
      stim.ev_words(words);
      begin
        htf_event ev;
        seed_result_t result;
        ev = stim.ev_model(number);
        for (int i = 0; i < 6; i++) begin
          result = htf_model::compute_seed(stim.target, ev, seeds[i]);
          check(result.x_window == 6 && result.uv_reads == 24, "case (b) built wrong");
        end
      end
      push_event(number, words, seeds);
      number++;
      first = log_latency.size();
      wait_idle(10000, "case (b)");
      begin
        string text;
        text = "";
        for (int i = first; i < log_latency.size(); i++) text = {text, $sformatf(" %0d", log_latency[i])};
        $display("[%0t] case (b): latencies%s", $time, text);
      end
    end

    // (d) stereo bins below the prediction, and slots hidden by a neighbour below the threshold
    step("(d) stereo bins below the prediction and hidden stereo slots in both histograms");
    begin
      bit [31:0] words[$];
      bit [63:0] seeds[$];
      htf_event ev;
      stim.ev_clear();
      for (int i = 0; i < 6; i++) begin
        bit [63:0] seed;
        seed = stim.make_seed(4096 * (1 + 2 * i) + 1500, 0, 0, 40 + i);
        seeds.push_back(seed);
        for (int j = 0; j < 6; j++) stim.ev_add(x_layer(j), htf_model::lane_pred(stim.target, x_layer(j), 4, seed));
      end
      ev = stim.ev_model(number);
      foreach (seeds[i]) begin
        seed_result_t result;
        bit hidden;
        int hidden_bins[3] = '{92, 108, 124};
        result = htf_model::compute_seed(stim.target, ev, seeds[i]);
        check(result.x_found && result.hyp == 4, "case (d) x track built wrong");
        hidden = i == 0 || i == 3;
        for (int s = 0; s < 6; s++) begin
          longint px;
          px = htf_model::stereo_pred(stim.target, uv_layer(s), result.hyp, result.x_bin, seeds[i]);
          // Bins with bit 2 set are slots, each hidden by two layers of two votes beside it. The last
          // two seeds fill all four slots, so the hidden ones sit in the slots read after the first.
          if (i >= 4) begin
            if (s <= 2) stim.ev_add(uv_layer(s), px + 4 * (136 - 128));
            if (s >= 1 && s <= 3) foreach (hidden_bins[b]) stim.ev_add(uv_layer(s), px + 4 * (hidden_bins[b] - 128));
            if (s >= 4) for (int n = 0; n < 2; n++) begin
              stim.ev_add(uv_layer(s), px + 4 * (93 - 128) + n);
              stim.ev_add(uv_layer(s), px + 4 * (107 - 128) + n);
              stim.ev_add(uv_layer(s), px + 4 * (125 - 128) + n);
            end
          end else if (hidden) begin
            if (s <= 2) stim.ev_add(uv_layer(s), px + 4 * (92 - 128));
            if (s <= 2) stim.ev_add(uv_layer(s), px + 4 * (108 - 128));
            if (s == 3 || s == 4) for (int n = 0; n < 2; n++) begin
              stim.ev_add(uv_layer(s), px + 4 * (93 - 128) + n);
              stim.ev_add(uv_layer(s), px + 4 * (107 - 128) + n);
            end
            if (s >= 3) stim.ev_add(uv_layer(s), px + 4 * (136 - 128));
          end else begin
            if (s <= 3) stim.ev_add(uv_layer(s), px + 4 * (120 - 128));
            if (s >= 3) stim.ev_add(uv_layer(s), px + 4 * (140 - 128));
          end
        end
      end
      ev = stim.ev_model(number);
      foreach (seeds[i]) begin
        seed_result_t result;
        result = htf_model::compute_seed(stim.target, ev, seeds[i]);
        check(result.rec[2] && !result.rec[5] && result.rec[50:43] == ((i == 1 || i == 2) ? 120 : 136),
              $sformatf("case (d) seed %0d built wrong: %s", i, fields(result.rec)));
      end
      stim.ev_words(words);
      push_event(number, words, seeds);
      number++;
      wait_idle(10000, "case (d)");
    end

    // (e) a late stereo scrub decides when the next event's seeds start
    step("(e) a stereo scrub late against the lanes, and the next event's first seed");
    late_stereo_scrub(number);
    number += 2;

    // (c) 480 evenly spread x hits and windows 1.6 regions wide, with 24 stereo reads a seed
    step("(c) 480 evenly spread x hits, windows 1.6 regions wide and 24 stereo reads a seed");
    begin
      bit [31:0] words[$];
      bit [63:0] seeds[$];
      htf_event ev;
      stop_run();
      stim.wide_geometry();
      start_run();
      stim.ev_clear();
      for (int j = 0; j < 6; j++)
        for (int i = 0; i < 80; i++) stim.ev_add(x_layer(j), (i * 8192) / 10 + 100 + j);
      ev = stim.ev_model(number);
      for (int i = 0; i < 6; i++) begin
        seed_result_t result;
        int x_ref;
        x_ref = 6000 + i * 9000;
        for (int tries = 0; tries < 820; tries++) begin
          result = htf_model::compute_seed(stim.target, ev, stim.make_seed(x_ref + tries, 0, 0, i));
          if (result.x_window == 48) begin
            x_ref += tries;
            break;
          end
        end
        check(result.x_window == 48, "case (c) seed not placed");
        seeds.push_back(stim.make_seed(x_ref, 0, 0, i));
      end
      stim.add_stereo(seeds, number, 4, 3);
      ev = stim.ev_model(number);
      foreach (seeds[i]) begin
        seed_result_t result;
        result = htf_model::compute_seed(stim.target, ev, seeds[i]);
        check(result.x_window == 48 && result.uv_reads == 24,
              $sformatf("case (c) seed %0d built wrong: %0d x-window hits, %0d stereo reads", i, result.x_window, result.uv_reads));
      end
      stim.ev_words(words);
      check(words.size() == 480 + 6 * 24, "case (c) built wrong");
      push_event(number, words, seeds);
      number++;
      first = log_latency.size();
      wait_idle(10000, "case (c)");
    end

    // (i) the hits of (c) under five seeds moved together over one period
    step("(i) the hits of (c) under five seeds 12,000 apart, moved in steps of 64 over 16,384 x units");
    begin
      int placed;
      int logged;
      int sweep_first;
      longint records_before;
      reg_write(A_CNT_CTRL, 1);
      records_before = records_seen;
      sweep_first = log_latency.size();
      placed = 0;
      for (int offset = 0; offset < 16384; offset += 64) begin
        bit [31:0] words[$];
        bit [63:0] seeds[$];
        htf_event ev;
        stim.ev_clear();
        for (int j = 0; j < 6; j++)
          for (int i = 0; i < 80; i++) stim.ev_add(x_layer(j), (i * 8192) / 10 + 100 + j);
        for (int i = 0; i < 5; i++) seeds.push_back(stim.make_seed(2000 + 12000 * i + offset, 0, 0, 5 * (offset / 64) + i));
        stim.add_stereo(seeds, number, 4, 3);
        ev = stim.ev_model(number);
        foreach (seeds[i]) begin
          seed_result_t result;
          result = htf_model::compute_seed(stim.target, ev, seeds[i]);
          check(!result.x_found || result.uv_reads == 24,
                $sformatf("case (i) offset %0d seed %0d built wrong: %0d stereo reads", offset, i, result.uv_reads));
          if (result.x_window == 48) placed++;
        end
        stim.ev_words(words);
        push_event(number, words, seeds);
        number++;
      end
      wait_idle(400000, "case (i)");
      check_counters(records_before);
      logged = 0;
      for (int i = sweep_first; i < log_latency.size(); i++) logged += log_window[i] == 48;
      check(placed > 0 && logged == placed, $sformatf("case (i): %0d seeds of 48 x-window hits logged, %0d placed", logged, placed));

      // time the 48-hit seeds of (c) and (i); those above the limit are named at the end of the run
      $display("[%0t] case (i): %0d of %0d seeds with 48 x-window hits", $time, placed, 5 * 16384 / 64);
      void'(latency_histogram(first, "cases (c) and (i)", "S3"));
      $display("FIGURE wide_region_seed_cycles %0d", max_latency(48, first));
    end

    // (f) bank words shared by two layers, and windows from odd to odd addresses
    step("(f) bank words shared by two layers, and windows that start and end on odd addresses");
    begin
      bit [31:0] words[$];
      bit [63:0] seeds[$];
      htf_event ev;
      int x_refs[4] = '{20000, 19900, 20150, 20400};
      stim.ev_clear();
      for (int i = 0; i < 15; i++) stim.ev_add(x_layer(0), 17000 + 200 * i);
      for (int i = 0; i < 15; i++) stim.ev_add(x_layer(1), 19000 + 300 * i);
      stim.ev_add(x_layer(1), 24500);
      stim.ev_add(x_layer(1), 25000);
      for (int i = 0; i < 16; i++) stim.ev_add(x_layer(2), 16000 + 400 * i);
      stim.ev_add(x_layer(2), 25000);
      for (int i = 0; i < 9; i++) stim.ev_add(x_layer(3), 18100 + 700 * i);
      stim.ev_add(x_layer(4), 15000);
      stim.ev_add(x_layer(4), 17000);
      stim.ev_add(x_layer(4), 17500);
      stim.ev_add(x_layer(4), 24400);
      for (int i = 0; i < 7; i++) stim.ev_add(x_layer(4), 18000 + 1000 * i);
      for (int i = 0; i < 5; i++) stim.ev_add(x_layer(5), 20000 + 1000 * i);
      ev = stim.ev_model(number);
      foreach (x_refs[i]) begin
        seed_result_t result;
        result = htf_model::compute_seed(stim.target, ev, stim.make_seed(x_refs[i], 0, 0, 40 + i));
        check(result.x_window > 0, "case (f) seed built wrong");
        seeds.push_back(stim.make_seed(x_refs[i], 0, 0, 40 + i));
      end
      stim.ev_words(words);
      push_event(number, words, seeds);
      number++;
      wait_idle(10000, "case (f)");
    end

    // (g) X-bank region edges
    step("(g) x hits beside 2,048-unit region edges, window edges on and beside them, empty regions and region 31");
    stop_run();
    stim.edge_geometry();
    start_run();
    for (int variant = 0; variant < 2; variant++) begin
      bit [63:0] seeds[$];
      int boundary;

      // Variant 1 adds a hit at the bottom of the bank, which moves every other hit to the
      // other half of its word.
      stim.ev_clear();
      if (variant == 1) stim.ev_add(x_layer(0), 10);

      // low window edges on a boundary and one unit either side
      for (int d = -1; d <= 1; d++) begin
        boundary = 2048 * (4 * (d + 2) + 1);
        seeds.push_back(stim.make_seed(boundary + d + 1100, 0, 0, 71 + d));
        stim.edge_cluster(boundary, boundary + d, 1);
        for (int j = 0; j < 6; j++) begin
          stim.ev_add(x_layer(j), boundary - 2048 + 700 + 10 * j);
          stim.ev_add(x_layer(j), boundary + d + 3400 + 10 * j);
          stim.fill_window(seeds[$], j, 353);
        end
      end

      // a region empty inside the window, with hits on both sides of it
      boundary = 2048 * 18;
      seeds.push_back(stim.make_seed(boundary - 600 + 1100, 0, 0, 73));
      for (int j = 0; j < 6; j++) begin
        stim.ev_add(x_layer(j), boundary - 1);
        stim.ev_add(x_layer(j), boundary + 2048);
        stim.ev_add(x_layer(j), 2048 * 16 + 500 + 10 * j);
        stim.ev_add(x_layer(j), boundary + 2048 + 750 + 10 * j);
        stim.fill_window(seeds[$], j, 137, boundary, boundary + 2047);
      end
      check_windows(seeds, 48, "case (g) low edges");
      edge_event(number, seeds, $sformatf("case (g) low edges, variant %0d", variant));
      number++;

      // high window edges on a boundary and one unit either side
      seeds.delete();
      stim.ev_clear();
      if (variant == 1) stim.ev_add(x_layer(0), 10);
      for (int d = -1; d <= 1; d++) begin
        boundary = 2048 * (4 * (d + 2) + 3);
        seeds.push_back(stim.make_seed(boundary + d - 2200, 0, 0, 75 + d));
        stim.edge_cluster(boundary, boundary + d, -1);
        for (int j = 0; j < 6; j++) begin
          stim.ev_add(x_layer(j), boundary - 6144 + 500 + 10 * j);
          stim.ev_add(x_layer(j), boundary - 4096 + 200 + 10 * j);
          stim.ev_add(x_layer(j), boundary + 1000 + 10 * j);
          stim.fill_window(seeds[$], j, 353);
        end
      end

      // The window's first region is empty in the even x layers and its last region in the odd
      // ones, so the window hits start or end on a region edge.
      boundary = 2048 * 18;
      seeds.push_back(stim.make_seed(boundary - 600 + 1100, 0, 0, 77));
      for (int j = 0; j < 6; j++) begin
        stim.ev_add(x_layer(j), 2048 * 16 + 500 + 10 * j);
        if (j % 2 == 0) begin
          stim.ev_add(x_layer(j), boundary);
          stim.ev_add(x_layer(j), boundary + 2047);
          stim.ev_add(x_layer(j), boundary + 2048);
          stim.fill_window(seeds[$], j, 137, boundary - 2048, boundary - 1);
        end else begin
          stim.ev_add(x_layer(j), boundary - 1);
          stim.ev_add(x_layer(j), boundary);
          stim.ev_add(x_layer(j), boundary + 2047);
          stim.fill_window(seeds[$], j, 137, boundary + 2048, boundary + 4095);
        end
      end
      check_windows(seeds, 48, "case (g) high edges");
      edge_event(number, seeds, $sformatf("case (g) high edges, variant %0d", variant));
      number++;
    end

    // Region 31 is the last of every layer, so its hits are followed by the next layer's, and in
    // the last x layer by the end of the bank. Variant 0 has a low seed whose hits lie between
    // them, variants 1 and 2 have none, and variant 2 leaves x layer 2 without hits.
    for (int variant = 0; variant < 3; variant++) begin
      bit [63:0] seeds[$];
      stim.ev_clear();
      if (variant == 2) stim.ev_add(x_layer(0), 10);
      seeds.push_back(stim.make_seed(64500, 0, 0, 80));
      for (int j = 0; j < 6; j++) begin
        if (variant == 2 && j == 2) continue;
        stim.ev_add(x_layer(j), 2048 * 31 - 1);
        stim.ev_add(x_layer(j), 2048 * 31);
        stim.ev_add(x_layer(j), 65535);
        stim.ev_add(x_layer(j), 61500 + 10 * j);
        if (j % 2 == 1) stim.ev_add(x_layer(j), 59000 + 10 * j);
        stim.fill_window(seeds[0], j, 211);
      end
      check_windows(seeds, variant == 2 ? 40 : 48, "case (g) region 31");
      if (variant == 0) begin
        seeds.push_back(stim.change_seed(1, 81));
        for (int j = 0; j < 6; j++) stim.change_layer(1, j, j % 3, 8, j % 2, j % 2);
        check_windows(seeds, 48, "case (g) region 31 and a low seed");
      end else begin
        seeds.push_back(stim.make_seed(64900, 0, 0, 82));
      end
      edge_event(number, seeds, $sformatf("case (g) region 31, variant %0d", variant));
      number++;
    end

    // (h) layer changes: the old layer's last words, the next layer's first ones
    step("(h) layer changes after two, one or no window hits in the old layer's last word, into odd, led, single and empty layers");
    for (int variant = 0; variant < 4; variant++) begin
      bit [63:0] seeds[$];
      int lead[4][6];
      int count[4][6];
      int tail[4][6];
      bit above[4][6];
      bit first_odd[4][6];
      int counts[2][4][6] = '{'{'{8, 8, 8, 8, 8, 8}, '{8, 8, 8, 8, 8, 8}, '{8, 8, 8, 8, 8, 8}, '{8, 8, 8, 8, 8, 8}},
                              '{'{8, 1, 8, 1, 8, 0}, '{1, 8, 0, 8, 1, 8}, '{0, 1, 1, 0, 2, 1}, '{8, 0, 0, 8, 3, 1}}};
      bit odd_first[4][6] = '{'{0, 0, 1, 1, 0, 1}, '{1, 1, 0, 0, 1, 0}, '{0, 0, 0, 1, 1, 1}, '{1, 0, 1, 0, 1, 0}};
      int uses[4] = '{0, 0, 0, 0};
      bit full;
      full = variant < 2;
      count = counts[variant / 2];

      // With 8 window hits a layer ends on an odd address exactly when it starts on an even one.
      // Each pair of first-hit parities across a change meets every choice of a tail on the old
      // layer and leads on the new one at least once.
      for (int s = 0; s < 4; s++) begin
        for (int j = 0; j < 6; j++) begin
          first_odd[s][j] = full ? odd_first[s][j] ^ variant[0] : (s + j + variant) % 2;
          lead[s][j] = 0;
          tail[s][j] = 0;
          above[s][j] = (s + j + variant) % 2;
        end
        if (!full) begin
          for (int j = 0; j < 6; j++) begin
            lead[s][j] = (s + j + variant) % 3;
            tail[s][j] = (s + 2 * j + variant) % 3 == 0;
          end
        end else begin
          lead[s][0] = s % 2;
          tail[s][5] = (s / 2) % 2;
          for (int j = 0; j < 5; j++) begin
            int pair;
            pair = 2 * first_odd[s][j] + first_odd[s][j + 1];
            if (uses[pair] % 2 == 1) tail[s][j] = 1 + (s + j) % 2;
            if ((uses[pair] / 2) % 2 == 1) lead[s][j + 1] = 1 + (s + j + variant) % 3;
            uses[pair]++;
          end
        end
      end
      stim.ev_clear();
      stim.change_areas(lead, count, tail, above, first_odd);
      for (int s = 0; s < 4; s++) begin
        seeds.push_back(stim.change_seed(s + 1, 90 + s));
        for (int j = 0; j < 6; j++)
          check(window_shape(seeds[s], j, count[s][j], first_odd[s][j]),
                $sformatf("case (h) variant %0d seed %0d layer %0d built wrong", variant, s, j));
      end
      if (full) begin
        check_windows(seeds, 48, "case (h)");
        foreach (uses[pair]) check(uses[pair] >= 4, "case (h) misses a layer change");
      end
      edge_event(number, seeds, $sformatf("case (h) %s, variant %0d", full ? "48-hit seeds" : "single and empty layers", variant));
      number++;
    end

    // (j) slots of bins 0 and 255, which are not neighbours
    step("(j) slots of bins 0 and 255 in every lane, the two bins not neighbours");
    slot_number = number;
    slot_position = 0;
    slot_seeds.delete();
    stim.ev_clear();
    slot_threshold(1);
    foreach (EDGE_SLOT_CASES[k])
      for (int lane = 0; lane < NHYP; lane++) begin
        stim.slot_case(EDGE_SLOT_CASES[k], slot_take(EDGE_SLOT_CASES[k]), lane);
        if (slot_position == 5) slot_flush();
      end
    slot_flush();
    wait_idle(40000, "case (j)");
    number = slot_number;

    // (k) one window hit in each layer after layer 0, so the scout finds each layer's end in its first word
    step("(k) W2 seeds of 43 window hits in layer 0 and one in each later layer, the hit in an even half below a tail");
    stop_run();
    stim.wide_geometry();
    start_run();
    bound_events(number, BOUND_SKEWS - 1, 0, BOUND_EVENTS, skew_name(BOUND_SKEWS - 1));
    number += BOUND_EVENTS;
  endtask

  // send an event of steps (g) and (h), then compare the counters and log the 48-hit latencies
  task automatic edge_event(int number, bit [63:0] seeds[$], string what);
    bit [31:0] words[$];
    int first;
    longint records_before;
    string text;
    stim.add_stereo(seeds, number, 2, 3);
    stim.ev_words(words);
    reg_write(A_CNT_CTRL, 1);
    records_before = records_seen;
    first = log_latency.size();
    push_event(number, words, seeds);
    wait_idle(20000, what);
    check_counters(records_before);
    text = "";
    for (int i = first; i < log_latency.size(); i++)
      if (log_window[i] == 48) text = {text, $sformatf(" %0d", log_latency[i])};
    $display("[%0t] %s: %0d records, seeds of 48 x-window hits out after%s cycles",
             $time, what, log_latency.size() - first, text);
  endtask

  // a seed's window hits of x layer j: how many, and whether the first is at an odd address
  function automatic bit window_shape(bit [63:0] seed, int j, int count, bit first_odd);
    int addresses[$];
    stim.seed_addresses(seed, j, 1, addresses);
    if (addresses.size() != count) return 0;
    return count == 0 || addresses[0] % 2 == first_odd;
  endfunction

  function automatic void check_windows(bit [63:0] seeds[$], int count, string what);
    htf_event ev;
    seed_result_t result;
    ev = stim.ev_model(0);
    foreach (seeds[i]) begin
      result = htf_model::compute_seed(stim.target, ev, seeds[i]);
      check(result.x_window == count, $sformatf("%s seed %0d built wrong: %0d x-window hits", what, i, result.x_window));
    end
  endfunction

  // Event A ends with x tracks of 6 x hits and 24 stereo hits, so its lanes finish long before
  // its stereo passes. Event B loads a few hits at once, so the scrub of the stereo histogram
  // that B's first seed uses is the last condition of its admission. Stereo passes alternate
  // histograms, and that one was last used by A's next-to-last pass.
  task automatic late_stereo_scrub(int number);
    bit [31:0] words[$];
    bit [63:0] seeds[$];
    bit [63:0] seed;
    htf_event ev;
    seed_result_t result;
    int first;
    int a_records[$];
    int b_records[$];
    longint gap;

    // event A
    stim.ev_clear();
    seed = stim.make_seed(4096 * 3 + 1500, 0, 0, 0);
    for (int j = 0; j < 6; j++) stim.ev_add(x_layer(j), htf_model::lane_pred(stim.target, x_layer(j), 4, seed));
    for (int i = 0; i < 6; i++) seeds.push_back(stim.make_seed(4096 * 3 + 1500, 0, 0, 100 + i));
    stim.add_stereo(seeds, number, 4, 1);
    ev = stim.ev_model(number);
    foreach (seeds[i]) begin
      result = htf_model::compute_seed(stim.target, ev, seeds[i]);
      check(result.x_found && result.x_window == 6 && result.uv_reads == 24, "case (e) event A built wrong");
    end
    stim.ev_words(words);
    push_event(number, words, seeds);

    // event B, pushed at once
    stim.ev_clear();
    seeds.delete();
    seed = stim.make_seed(4096 * 9 + 700, 0, 0, 110);
    for (int j = 0; j < 6; j++) stim.ev_add(x_layer(j), htf_model::lane_pred(stim.target, x_layer(j), 6, seed));
    seeds.push_back(seed);
    seeds.push_back(stim.make_seed(4096 * 9 + 700, 0, 0, 111));
    stim.add_stereo(seeds, number + 1, 2, 2);
    ev = stim.ev_model(number + 1);
    foreach (seeds[i]) begin
      result = htf_model::compute_seed(stim.target, ev, seeds[i]);
      check(result.x_found && result.rec[2], "case (e) event B built wrong");
    end
    stim.ev_words(words);
    push_event(number + 1, words, seeds);

    first = log_latency.size();
    wait_idle(10000, "case (e)");
    for (int i = first; i < log_latency.size(); i++) begin
      if (log_event[i] == number) a_records.push_back(i);
      if (log_event[i] == number + 1) b_records.push_back(i);
    end
    check(a_records.size() == 6 && b_records.size() == 2,
          $sformatf("case (e): %0d records of event A and %0d of B", a_records.size(), b_records.size()));
    if (a_records.size() < 2 || b_records.size() == 0) return;

    // The scrub takes 128 cycles after the record, which leaves the output queue a few cycles
    // after its push, so 8 cycles are kept as margin.
    gap = log_accept[b_records[0]] - log_delivered[a_records[a_records.size() - 2]];
    $display("[%0t] case (e): A's last records out at %0d and %0d, B's first seed accepted at %0d, %0d cycles after A's next-to-last record",
             $time, log_delivered[a_records[a_records.size() - 2]], log_delivered[a_records[a_records.size() - 1]],
             log_accept[b_records[0]], gap);
    check(gap >= 120, $sformatf("case (e): B's first seed accepted %0d cycles after the last record of its stereo histogram, before its scrub of 128 cycles ended", gap));
  endtask

  // R5: output backpressure over several seed intervals
  task automatic test_backpressure();
    int number;
    number = 1;
    stim.workload_geometry();
    start_run();
    for (int e = 0; e < 2; e++) workload_event(number + e, 16);
    number += 2;
    wait_seeds(2);
    ready_low = 1;
    wait_cycles(600);
    check(model.expected.size() <= 4, "seeds accepted beyond the output queue");
    $display("[%0t] backpressure: %0d records waiting after 600 cycles of cand_ready low", $time, model.expected.size());
    ready_low = 0;
    ready_pct = 30;
    wait_idle(40000, "backpressure");
    ready_pct = 100;
    for (int e = 0; e < 2; e++) workload_event(number + e, 16);
    number += 2;
    for (int burst = 0; burst < 6; burst++) begin
      wait_cycles(100 + $urandom_range(200));
      ready_low = 1;
      wait_cycles(50 + $urandom_range(200));
      ready_low = 0;
    end
    wait_idle(40000, "backpressure bursts");
    $display("[%0t] backpressure: at most %0d seeds waited for a record", $time, max_outstanding);
  endtask

  // ---------------------------------------------------------------- candidate slots

  // send the votes and seeds gathered so far as one event
  task automatic slot_flush();
    bit [31:0] words[$];
    if (slot_seeds.size() == 0) return;
    stim.ev_words(words);
    push_event(slot_number, words, slot_seeds);
    slot_number++;
    stim.ev_clear();
    slot_seeds.delete();
    slot_position = 0;
  endtask

  // the next seed position, a new event once five are taken
  function automatic int slot_take(int id);
    int position;
    position = slot_position;
    slot_seeds.push_back(stim.slot_seed(position, id));
    slot_position++;
    return position;
  endfunction

  task automatic slot_threshold(int threshold);
    slot_flush();
    wait_idle(40000, $sformatf("slots before threshold %0d", threshold));
    stop_run();
    stim.slot_geometry(threshold);
    start_run();
  endtask

  task automatic test_slots();
    int lanes[$];
    int value;
    int cycles_first;
    slot_number = 1;
    slot_position = 0;
    stim.ev_clear();
    slot_seeds.delete();
    stim.slot_geometry(1);
    start_run();

    // directed cases in every lane, because each lane has its own slot logic
    step("directed slot cases in every lane");
    lanes.delete();
    for (int lane = 0; lane < NHYP; lane++) lanes.push_back(lane);
    for (int threshold = 1; threshold <= 3; threshold++) begin
      slot_threshold(threshold);
      for (int which = 0; which < stim.SLOT_CASES; which++) begin
        if (stim.slot_case_threshold(which) != threshold) continue;
        foreach (lanes[i]) begin
          stim.slot_case(which, slot_take(which), lanes[i]);
          if (slot_position == 5) slot_flush();
        end
      end
    end

    // slot families in every lane
    step("slot families in every lane");
    for (int family = 0; family < stim.SLOT_FAMILIES; family++) begin
      slot_threshold(stim.slot_family_threshold(family));
      for (int index = 0; index < stim.slot_family_size(family); index++)
        for (int lane = 0; lane < NHYP; lane++) begin
          stim.slot_family(family, index, slot_take(16 * family + index), lane);
          if (slot_position == 5) slot_flush();
        end
    end

    // equal results in two lanes go to the lower hypothesis, a better one to its own lane
    step("equal and unequal results in two lanes");
    slot_threshold(1);
    for (int pair = 0; pair < 8; pair++) begin
      int low_lanes[8] = '{0, 1, 0, 2, 0, 2, 3, 5};
      int high_lanes[8] = '{1, 2, 2, 3, 3, 5, 4, NHYP - 1};
      int position;
      position = slot_take(64 + pair);
      stim.slot_case(17, position, low_lanes[pair]);
      stim.slot_case(17, position, high_lanes[pair]);
      position = slot_take(80 + pair);
      stim.slot_case(17, position, low_lanes[pair]);
      stim.slot_case(13 + pair % 4, position, high_lanes[pair]);
      if (slot_position >= 4) slot_flush();
    end
    slot_flush();

    // random votes crowded into neighbouring bins, now and then the same in two lanes
    step("random votes crowded into neighbouring bins");
    for (int group = 0; group < 4; group++) begin
      slot_threshold(1 + group % 3);
      for (int n = 0; n < 40; n++) begin
        int width;
        int cluster;
        int position;
        width = 3 + $urandom_range(12);
        case ($urandom_range(5))
          0: cluster = 0;
          1: cluster = 256 - width;
          default: cluster = $urandom_range(256 - width);
        endcase
        lanes.delete();
        lanes.push_back($urandom_range(3) != 0 ? $urandom_range(LANES - 1) : $urandom_range(NHYP - 1));
        if ($urandom_range(4) == 0) lanes.push_back((lanes[0] + 1 + $urandom_range(NHYP - 2)) % NHYP);
        position = slot_take(n);
        stim.slot_random(position, lanes, cluster, width);
        if ($urandom_range(5) == 0) begin
          int other[$];
          other.push_back((lanes[0] + 1 + $urandom_range(NHYP - 2)) % NHYP);
          stim.slot_random(position, other, $urandom_range(240), 16);
        end
        if (slot_position == 5) slot_flush();
      end
    end
    slot_flush();
    wait_idle(40000, "slot cases");
    $display("[%0t] slots: %0d records, %0d with an x candidate, %0d with x overflow",
             $time, records_seen, record_flags[1], record_flags[3]);

    // A fault seen only by the first run of the first partition's lane macros must give their
    // first failing address on port A, and a clean second run must clear it.
    step("BIST with a fault seen by the first run only");
    if ($test$plusargs("fault_macro=")) begin
      void'($value$plusargs("fault_addr=%d", fault_addr));
      expect_fail_pin = 1;
      bist_run(0, "slots BIST with a fault");
      for (int m = 0; m < MACROS; m++) begin
        int expect_value;
        reg_read(A_BIST_RESULT + 4 * m, value);
        expect_value = (m >= 4 && m < 4 + LANES) ? ((1 << 31) | (fault_addr & 'hFF)) : 0;
        check(value == expect_value, $sformatf("slots BIST: BIST_RESULT_%0d %h, expected %h", m, value, expect_value));
      end
      reg_read(A_BIST_CYCLES, cycles_first);
      expect_fail_pin = 0;
      fault_m = -1;
      bist_run(1, "slots BIST clean");
      reg_read(A_BIST_CYCLES, value);
      check(value == cycles_first, $sformatf("BIST_CYCLES %0d in the second run, %0d in the first", value, cycles_first));
    end
  endtask

  // ---------------------------------------------------------------- overflow flags

  // flags of an overflow seed's record
  localparam int FLAG_X = 1;
  localparam int FLAG_UV = 2;

  int overflow_number;
  int status_reads;
  int timed_reads;
  int timed_writes;
  int access_edge;

  // time of the latest clk rise and the clk period, for accesses timed against clk
  real clk_rise_ns;
  real clk_period_ns;

  always @(posedge clk) begin
    clk_period_ns = $realtime - clk_rise_ns;
    clk_rise_ns = $realtime;
  end

  // One event of overflow seeds, each given its FLAG_X and FLAG_UV bits. With bad_words a hit of
  // layer 12 sets ORDER and a seed end-of-event number 7 ahead sets MISMATCH.
  task automatic overflow_event(int flags[$], bit bad_words = 0);
    bit [31:0] words[$];
    bit [63:0] seeds[$];
    htf_event ev;
    stim.ev_clear();
    foreach (flags[i]) seeds.push_back(stim.overflow_seed(i, 8 * (overflow_number % 32) + i, flags[i][0], flags[i][1]));
    ev = stim.ev_model(overflow_number);
    foreach (seeds[i]) begin
      seed_result_t result;
      result = htf_model::compute_seed(stim.target, ev, seeds[i]);
      check(result.rec[0] && result.rec[3] == flags[i][0] && result.rec[4] == flags[i][1],
            $sformatf("overflow event %0d seed %0d built wrong: %s", overflow_number, i, fields(result.rec)));
    end
    stim.ev_words(words);
    if (bad_words) words.push_back({12'd0, 4'd12, 16'd100});
    push_event(overflow_number, words, seeds, bad_words ? overflow_number + 7 : -1);
    overflow_number++;
  endtask

  // read STATUS, check X_OVERFLOW and UV_OVERFLOW, BIST_BUSY low and the rest as the model has it
  task automatic overflow_status(bit x_overflow, bit uv_overflow, string what);
    int value;
    int expect_value;
    int mask;
    bit known;
    reg_read(A_STATUS, value);
    expect_value = model.reg_expect(A_STATUS, known, mask);
    check(value[6:5] == {uv_overflow, x_overflow},
          $sformatf("%s: STATUS %h, X_OVERFLOW %0d UV_OVERFLOW %0d, expected %0d %0d",
                    what, value, value[5], value[6], x_overflow, uv_overflow));
    check((value & mask) == (expect_value & mask) && value[4] == 0,
          $sformatf("%s: STATUS %h, expected %h besides RUNNING, and BIST_BUSY 0", what, value, expect_value));
    status_reads++;
  endtask

  // hold cand_ready low, let the buses go idle and wait for a record with these flags at the port
  task automatic hold_record(int flags, string what);
    int waited;
    ready_low = 1;
    waited = 0;
    while ((hit_q.size() != 0 || seed_q.size() != 0 || hit_valid || seed_valid || !cand_valid) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    check(cand_valid && cand_data[4:3] == flags[1:0],
          $sformatf("%s: no record with flags %0d held at the port (cand_valid %b, record %h)", what, flags, cand_valid, cand_data));
  endtask

  // take the held record in one cycle of cand_ready high
  task automatic release_record(string what);
    longint target;
    int records_before;
    records_before = records_seen;
    @(negedge clk);
    target = cycle + 2;
    ready_pulse_cycle = target;
    repeat (3) @(posedge clk);
    check(records_seen == records_before + 1 && last_record_cycle == target,
          $sformatf("%s: held record taken %0d times, last in cycle %0d, expected once in cycle %0d",
                    what, records_seen - records_before, last_record_cycle, target));
  endtask

  // Wait for a pclk edge after which the next access samples its setup phase clear of the clk
  // edges. A request waits in the bridge until the handshake of the access before it has ended,
  // so the wait starts with 10 idle pclk cycles.
  task automatic clear_start();
    real phase;
    repeat (10) @(posedge pclk);
    for (int tries = 0; tries < 20; tries++) begin
      @(posedge pclk);
      phase = $realtime + 40.0 - clk_rise_ns;
      phase = phase - clk_period_ns * $floor(phase / clk_period_ns);
      if (phase > 1.0 && phase < clk_period_ns - 1.0) return;
    end
    check(0, "no pclk edge clear of the clk edges");
  endtask

  // Access STATUS and take the held record at the clk edge that comes offset edges after the pclk
  // edge sampling the access's setup phase (psel high, penable low).
  task automatic status_meet(bit write, int data, int offset, output int rdata, output bit [63:0] record);
    bit err;
    bit done;
    int records_before;
    longint setup;
    longint target;
    real since;
    record = cand_data;
    records_before = records_seen;
    target = -1;
    clear_start();
    fork
      apb_access(write, A_STATUS, data, rdata, err, done);
      begin
        @(posedge pclk iff (apb_psel && !apb_penable));
        since = $realtime - clk_rise_ns;
        check(since > 0.5 && since < clk_period_ns - 0.5, $sformatf("setup phase sampled %0.3f ns after a clk edge", since));
        setup = cycle;
        target = cycle + offset;
        ready_pulse_cycle = target;
      end
    join
    while (cycle < target + 1) @(posedge clk);
    check(done && !err, $sformatf("STATUS %s with a record taken at edge %0d did not complete", write ? "write" : "read", offset));
    check(records_seen == records_before + 1 && last_record_cycle == target,
          $sformatf("record taken %0d times, last in cycle %0d, expected once in cycle %0d at edge %0d",
                    records_seen - records_before, last_record_cycle, target, offset));
    $display("[%0t] overflow: STATUS %s %h, setup phase after cycle %0d, record %h taken in cycle %0d",
             $time, write ? "write" : "read", write ? data : rdata, setup, record, last_record_cycle);
  endtask

  // Set both bits, then write data to STATUS with a record of these flags taken at edge offset. A
  // bit that the write leaves stays set, and a set in the access's cycle or later wins.
  task automatic meet_write(int flags, int data, int offset, string what);
    int rdata;
    bit [63:0] record;
    bit x_overflow;
    bit uv_overflow;
    check(!cand_valid && model.expected.size() == 0, $sformatf("%s: a record left ahead of the case", what));
    ready_low = 1;
    overflow_event('{FLAG_X | FLAG_UV, flags});
    hold_record(FLAG_X | FLAG_UV, what);
    release_record(what);
    overflow_status(1, 1, {what, ", ahead of the write"});
    hold_record(flags, what);
    status_meet(1, data, offset, rdata, record);

    // The model took the record before the write, so a set in the write's cycle or later is
    // applied again after it.
    void'(model.reg_write(A_STATUS, data));
    if (offset >= access_edge) model.record_out(record);
    x_overflow = !data[5] || (flags[0] && offset >= access_edge);
    uv_overflow = !data[6] || (flags[1] && offset >= access_edge);
    overflow_status(x_overflow, uv_overflow, $sformatf("%s, write %h with the record at edge %0d", what, data, offset));
    timed_writes++;
  endtask

  task automatic test_overflow();
    int rdata;
    int last_seen;
    bit [63:0] record;
    overflow_number = 1;
    status_reads = 0;
    timed_reads = 0;
    timed_writes = 0;
    access_edge = -1;
    stim.overflow_geometry();
    start_run();

    // records taken as soon as they reach the port
    step("records without a flag, then a lone flagged record of each kind");
    overflow_event('{0, 0, 0});
    wait_idle(5000, "records without a flag");
    overflow_status(0, 0, "after records without a flag");
    overflow_event('{FLAG_X});
    wait_idle(5000, "a lone record with x_overflow");
    overflow_status(1, 0, "after a lone record with x_overflow");
    reg_write(A_STATUS, 'h20);
    overflow_status(0, 0, "after a write of 1 to X_OVERFLOW");
    overflow_event('{FLAG_UV});
    wait_idle(5000, "a lone record with uv_overflow");
    overflow_status(0, 1, "after a lone record with uv_overflow");
    reg_write(A_STATUS, 'h40);
    overflow_status(0, 0, "after a write of 1 to UV_OVERFLOW");
    overflow_event('{FLAG_X | FLAG_UV});
    wait_idle(5000, "a lone record with both flags");
    overflow_status(1, 1, "after a lone record with both flags");
    reg_write(A_STATUS, 'h60);
    overflow_status(0, 0, "after a write of 1 to both bits");

    // records held at the port, then taken one at a time
    step("flagged records held at the port with cand_ready low, then taken one at a time");
    overflow_event('{FLAG_X, FLAG_UV, 0, FLAG_X});
    hold_record(FLAG_X, "first held record");
    wait_cycles(200);
    overflow_status(0, 0, "with a record with x_overflow held at the port");
    release_record("first held record");
    overflow_status(1, 0, "after the held record with x_overflow was taken");
    hold_record(FLAG_UV, "second held record");
    wait_cycles(100);
    overflow_status(1, 0, "with a record with uv_overflow held at the port");
    release_record("second held record");
    overflow_status(1, 1, "after the held record with uv_overflow was taken");
    hold_record(0, "third held record");
    release_record("third held record");
    overflow_status(1, 1, "after a record without a flag");
    reg_write(A_STATUS, 'h40);
    overflow_status(1, 0, "after a write of 1 to UV_OVERFLOW");
    hold_record(FLAG_X, "fourth held record");
    release_record("fourth held record");
    overflow_status(1, 0, "after a second record with x_overflow");
    ready_low = 0;
    overflow_event('{0, 0, 0, 0, 0});
    wait_idle(5000, "records without a flag after x_overflow");
    overflow_status(1, 0, "after five records without a flag");

    // writes beside ORDER and MISMATCH
    step("writes of 0 and of 1 to each bit, with ORDER and MISMATCH set");
    overflow_event('{FLAG_UV}, 1);
    wait_idle(5000, "ORDER and MISMATCH");
    check(model.st_order && model.st_mismatch, "ORDER and MISMATCH not raised by the bench");
    overflow_status(1, 1, "with ORDER and MISMATCH set");
    reg_write(A_STATUS, 0);
    overflow_status(1, 1, "after a write of 0");
    reg_write(A_STATUS, 'h20);
    overflow_status(0, 1, "after a write of 1 to X_OVERFLOW alone");
    reg_write(A_STATUS, 'h05);
    overflow_status(0, 1, "after a write of 1 to ORDER and MISMATCH");
    overflow_event('{FLAG_X});
    wait_idle(5000, "x_overflow after the writes");
    overflow_status(1, 1, "after another record with x_overflow");
    reg_write(A_STATUS, 'h40);
    overflow_status(1, 0, "after a write of 1 to UV_OVERFLOW alone");
    reg_write(A_STATUS, 'h1F);
    overflow_status(1, 0, "after a write of 1 to bits 4 to 0");
    reg_write(A_STATUS, 'h20);
    overflow_status(0, 0, "after a write of 1 to X_OVERFLOW");

    // a lone record taken from a hold, with no record behind it
    step("a lone flagged record held at the port and taken with nothing queued behind it");
    overflow_event('{FLAG_X});
    hold_record(FLAG_X, "lone held record with x_overflow");
    wait_cycles(100);
    overflow_status(0, 0, "with a lone record with x_overflow held");
    release_record("lone held record with x_overflow");
    overflow_status(1, 0, "after the lone held record with x_overflow was taken");
    overflow_event('{FLAG_UV});
    hold_record(FLAG_UV, "lone held record with uv_overflow");
    wait_cycles(100);
    overflow_status(1, 0, "with a lone record with uv_overflow held");
    release_record("lone held record with uv_overflow");
    overflow_status(1, 1, "after the lone held record with uv_overflow was taken");
    reg_write(A_STATUS, 'h60);
    overflow_status(0, 0, "after a write of 1 to both bits");

    // Reads with the record taken at each edge after the setup phase find the edge at which an
    // access samples STATUS. A write of the same timing is taken in that cycle, which the writes
    // with the record one edge before and in that cycle confirm.
    step("STATUS reads with a record taken at each clk edge after the access's setup phase");
    last_seen = -1;
    for (int offset = 2; offset <= 12 && (access_edge < 0 || offset <= access_edge + 1); offset++) begin
      string what;
      what = $sformatf("read with a record taken at edge %0d", offset);
      if (!cand_valid && model.expected.size() == 0) overflow_event('{FLAG_X, FLAG_X, FLAG_X, FLAG_X});
      hold_record(FLAG_X, what);
      status_meet(0, 0, offset, rdata, record);
      check(rdata[6] == 0, $sformatf("%s: STATUS %h with UV_OVERFLOW set", what, rdata));
      if (rdata[5]) begin
        check(access_edge < 0, $sformatf("%s saw it after an earlier edge was missed", what));
        last_seen = offset;
      end else if (access_edge < 0) begin
        access_edge = offset;
      end
      overflow_status(1, 0, {"after the ", what});
      reg_write(A_STATUS, 'h20);
      timed_reads++;
    end
    check(last_seen >= 2 && access_edge == last_seen + 1,
          $sformatf("no edge at which STATUS reads stop seeing a record: last seen at edge %0d, first missed at edge %0d",
                    last_seen, access_edge));
    $display("[%0t] overflow: a STATUS access samples the register at clk edge %0d after its setup phase", $time, access_edge);
    ready_low = 0;
    wait_idle(5000, "timed reads");
    reg_write(A_STATUS, 'h20);
    overflow_status(0, 0, "after the records left from the timed reads");

    // a write of 1 in the cycle of a set
    step("STATUS writes of 1 with a record taken one edge before, in and one edge after the write's cycle");
    if (access_edge > 0) begin
      meet_write(FLAG_X, 'h20, access_edge - 1, "x_overflow a cycle before the write");
      meet_write(FLAG_X, 'h20, access_edge, "x_overflow in the write's cycle");
      meet_write(FLAG_X, 'h20, access_edge + 1, "x_overflow a cycle after the write");
      meet_write(0, 'h20, access_edge, "no flag in the write's cycle");
      meet_write(FLAG_UV, 'h40, access_edge - 1, "uv_overflow a cycle before the write");
      meet_write(FLAG_UV, 'h40, access_edge, "uv_overflow in the write's cycle");
      meet_write(FLAG_UV, 'h40, access_edge + 1, "uv_overflow a cycle after the write");
      meet_write(FLAG_X | FLAG_UV, 'h60, access_edge, "both flags in the write's cycle");
      meet_write(FLAG_X, 'h40, access_edge, "x_overflow in the cycle of a write to UV_OVERFLOW");
      meet_write(FLAG_UV, 'h20, access_edge, "uv_overflow in the cycle of a write to X_OVERFLOW");
    end
    ready_low = 0;
    reg_write(A_STATUS, 'h60);
    overflow_status(0, 0, "after the timed writes");

    // core reset
    step("a core reset with flagged records held, then a STATUS read in its first pclk cycle");
    overflow_event('{FLAG_X | FLAG_UV}, 1);
    wait_idle(5000, "ahead of the core reset");
    overflow_status(1, 1, "ahead of the core reset");
    overflow_event('{FLAG_X, FLAG_UV});
    hold_record(FLAG_X, "record held across the core reset");
    core_reset(100.0);
    overflow_status(0, 0, "in the first pclk cycle after the core reset");
    ready_low = 0;
    start_run();
    push_sync(overflow_number);
    overflow_number++;
    overflow_event('{0, FLAG_UV});
    wait_idle(5000, "after the core reset");
    overflow_status(0, 1, "after a record with uv_overflow following the core reset");

    // APB reset
    step("an APB reset with a bit set and a flagged record held, then a STATUS read in its first pclk cycle");
    overflow_event('{0}, 1);
    wait_idle(5000, "ahead of the APB reset");
    overflow_event('{FLAG_X});
    hold_record(FLAG_X, "record held across the APB reset");
    apb_reset(100.0);
    overflow_status(0, 1, "in the first pclk cycle after an APB reset");
    release_record("record held across the APB reset");
    overflow_status(1, 1, "after the record held across the APB reset was taken");
    apb_reset(100.0);
    overflow_status(1, 1, "in the first pclk cycle after a second APB reset");
    ready_low = 0;
    reg_write(A_STATUS, 'h67);
    overflow_status(0, 0, "after a write of 1 to every sticky bit");
    wait_idle(5000, "end of the overflow test");

    $display("[%0t] overflow: X_OVERFLOW and UV_OVERFLOW checked in %0d STATUS reads, %0d reads and %0d writes timed against a record, access cycle at clk edge %0d",
             $time, status_reads, timed_reads, timed_writes, access_edge);
  endtask

  // ---------------------------------------------------------------- LANES = 2

  // the event that the model loads from these hit words, duplicates included
  function automatic htf_event words_event(bit [31:0] words[$], int number);
    htf_event ev;
    ev = new();
    ev.number = number;
    foreach (words[i])
      if (is_x_layer(words[i][19:16])) ev.xbank.push_back(words[i][19:0]);
      else ev.uvbank.push_back(words[i][19:0]);
    return ev;
  endfunction

  // Hits of hypothesis 1 in four x layers and of hypothesis 8 in all six. A build whose
  // partitions keep three lanes votes for hypothesis 8, which a LANES = 2 build does not have.
  task automatic test_lanes();
    bit [31:0] words[$];
    bit [63:0] seeds[$];
    seed_result_t result;
    int first;
    check(LANES == 2, $sformatf("test lanes needs a build with LANES = 2, this one has %0d", LANES));

    // the geometry and the event
    step("hypothesis 1 in four x layers and hypothesis 8 in six, with LANES = 2");
    stim.target = new();
    for (int l = 0; l < 12; l++) begin
      stim.target.win[l] = 200;
      stim.target.step[l] = is_x_layer(l) ? 6 * (l + 1) : 0;
    end
    stim.target.xthr = 3;
    stim.target.uvthr = 1;
    start_run();
    stim.ev_clear();
    for (int j = 0; j < 6; j++) begin
      stim.ev_add(x_layer(j), 30000 + 8 * stim.target.step[x_layer(j)] + 5);
      if (j < 4) stim.ev_add(x_layer(j), 30000 + stim.target.step[x_layer(j)] - 7);
    end
    seeds.push_back(stim.make_seed(30000, 0, 0, 8));
    result = htf_model::compute_seed(stim.target, stim.ev_model(1), seeds[0]);
    check(result.x_found && result.hyp == 1 && result.x_bin == 121,
          $sformatf("lanes case built wrong: %s", fields(result.rec)));
    stim.ev_words(words);
    first = log_record.size();
    push_event(1, words, seeds);
    wait_idle(5000, "lanes");

    // the record's fields
    check(log_record.size() == first + 1, $sformatf("lanes: %0d records of one seed", log_record.size() - first));
    for (int i = first; i < log_record.size(); i++) begin
      $display("[%0t] lanes: record %h (%s)", $time, log_record[i], fields(log_record[i]));
      check(log_record[i][1] && log_record[i][27:24] == 1 && log_record[i][35:28] == 121 &&
            log_record[i][38:36] == 4 && log_record[i][42:39] == 4,
            $sformatf("lanes: record with hyp %0d x_bin %0d x_layers %0d x_votes %0d, expected 1, 121, 4 and 4",
                      log_record[i][27:24], log_record[i][35:28], log_record[i][38:36], log_record[i][42:39]));
    end
    foreach (log_record[i])
      check(!log_record[i][1] || log_record[i][27:24] < NHYP,
            $sformatf("lanes: record with hyp %0d, above the %0d hypotheses of the build", log_record[i][27:24], NHYP));
  endtask

  // ---------------------------------------------------------------- APB access across a core reset

  // Count the rising pclk edges with apb_pready high, from its value just before each edge, and
  // check that none comes while the core is in reset or being released. The half period of pclk
  // is 10 ns or a little more.
  bit pready_watch;
  int pready_edges;

  always @(negedge pclk) begin
    #9.9;
    if (pready_watch && apb_pready) begin
      pready_edges++;
      check(rst_n && release_edges >= 2,
            $sformatf("apb_pready high at a pclk edge with the core in reset (rst_n %b, %0d clk edges after its release)",
                      rst_n, release_edges));
    end
  end

  // Give a delay of at least wanted_ns after which an asynchronous edge lands 0.3 ns or more from
  // every clk and pclk edge.
  function automatic real clear_delay(real wanted_ns);
    real delay;
    real half;
    real clk_offset;
    real pclk_offset;
    delay = wanted_ns;
    half = clk_period_ns / 2.0;
    for (int tries = 0; tries < 200; tries++) begin
      clk_offset = $realtime + delay - clk_rise_ns;
      clk_offset = clk_offset - half * $floor(clk_offset / half);
      pclk_offset = $realtime + delay - pclk_phase_ns;
      pclk_offset = pclk_offset - pclk_ns / 2.0 * $floor(pclk_offset / (pclk_ns / 2.0));
      if (clk_offset > 0.3 && clk_offset < half - 0.3 && pclk_offset > 0.3 && pclk_offset < pclk_ns / 2.0 - 0.3) break;
      delay += 0.1;
    end
    return delay;
  endfunction

  // assert the core reset in this instant, and release it length_ns or a little more later
  task automatic core_reset_now(real length_ns);
    rst_n = 0;
    release_edges = 0;
    run_low = 1;
    model.core_reset();
    apb_hold_after_core_reset();
    #(clear_delay(length_ns));
    rst_n = 1;
  endtask

  // An access that takes apb_pready, apb_prdata and apb_pslverr as a rising pclk edge samples them,
  // so that an output that falls between edges is seen as the host sees it. done_ns is the time
  // of the edge that completes it.
  // A drive delay after the edge stands for the host's clock-to-output time. Without it the
  // bridge, whose clock passes the clock multiplexer, can take the new apb_psel at the same edge
  // in some simulators.
  task automatic apb_edge_access(input bit write, input int addr, input int data, output int rdata,
                                 output bit err, output bit done, output real done_ns,
                                 input real drive_delay = 0.0);
    int waited;
    done = 0;
    rdata = 0;
    err = 0;
    done_ns = 0.0;
    @(posedge pclk);
    if (drive_delay > 0.0) #(drive_delay);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= addr[11:0];
    apb_pwdata <= data;
    @(posedge pclk);
    if (drive_delay > 0.0) #(drive_delay);
    apb_penable <= 1;
    waited = 0;
    while (!done && waited < 3000) begin
      @(negedge pclk);
      #9.9;
      if (apb_pready) begin
        rdata = apb_prdata;
        err = apb_pslverr;
        done = 1;
      end
      waited++;
    end
    check(done, $sformatf("APB access to %h never completed", addr));
    @(posedge pclk);
    done_ns = $realtime;
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  int reset_event;
  int reset_accesses;
  int accesses_ahead;

  // clear the counters and run an event of one seed, so that CNT_SEEDS reads 1
  task automatic counted_seed();
    bit [31:0] words[$];
    bit [63:0] seeds[$];
    int value;
    if (!model.run) reg_write(A_CTRL, 1);
    reg_write(A_CNT_CTRL, 1);
    push_sync(reset_event);
    seeds.push_back(stim.make_seed(1000 + 100 * (reset_event % 600), 0, 0, reset_event % 256));
    push_event(reset_event + 1, words, seeds);
    reset_event += 2;
    wait_idle(5000, "seed ahead of the core reset");
    reg_read(A_CNT_SEEDS, value);
    check(value == 1, $sformatf("CNT_SEEDS %0d after an event of one seed", value));
  endtask

  // One access with the core reset falling fall_delay after the rising pclk edge at_edge edges
  // after its setup phase, or after the edge that raises apb_pready when at_edge is negative.
  // A read is of CNT_SEEDS, which reads 1 before the reset and 0 after it.
  task automatic access_across_reset(bit write, int addr, int data, int at_edge, real fall_delay, string what);
    int rdata;
    int value;
    bit err;
    bit done;
    bit ahead;
    real done_ns;
    real fall_ns;
    string text;
    counted_seed();
    stop_run();
    if (addr == A_THRESH) reg_write(A_THRESH, 'h12);

    // the access and the reset
    pready_edges = 0;
    pready_watch = 1;
    fall_ns = 0.0;
    fork
      apb_edge_access(write, addr, data, rdata, err, done, done_ns);
      begin
        if (at_edge < 0) begin
          @(posedge apb_pready);
        end else begin
          @(posedge pclk iff (apb_psel && !apb_penable));
          repeat (at_edge) @(posedge pclk);
        end
        #(clear_delay(fall_delay));
        fall_ns = $realtime;
        core_reset_now(100.0);
      end
    join
    while (release_edges < 2) @(posedge clk);
    repeat (4) @(posedge pclk);
    pready_watch = 0;

    // one completion, ahead of the reset with the old value or after it with the value after reset
    ahead = done && done_ns < fall_ns;
    reset_accesses++;
    if (ahead) accesses_ahead++;
    // Build the text in statements of their own, because Verilator types a ternary of two string
    // literals as a 32-bit vector.
    if (write) text = $sformatf("wrote %h", data);
    else text = $sformatf("read %0d", rdata);
    if (ahead) text = {text, $sformatf(", completed %0.1f ns ahead of the fall of rst_n", fall_ns - done_ns)};
    else text = {text, $sformatf(", completed %0.1f ns after the fall of rst_n", done_ns - fall_ns)};
    $display("[%0t] %s: %s: %s, pslverr %b, %0d edges with apb_pready high", $time, test_name, what, text, err, pready_edges);
    check(done && pready_edges == 1, $sformatf("%s: completed %0d, apb_pready high at %0d pclk edges, expected 1", what, done, pready_edges));
    check(!err, $sformatf("%s: pslverr", what));
    if (!write) check(rdata == (ahead ? 1 : 0), $sformatf("%s: read %0d, expected %0d", what, rdata, ahead ? 1 : 0));

    // the registers after the reset, and later accesses
    if (addr == A_THRESH) begin
      reg_read(A_THRESH, value);
      check(value == 'h34 || (write && !ahead && value == data),
            $sformatf("%s: THRESH %h after the reset", what, value));
      if (value == data) void'(model.reg_write(A_THRESH, value));
    end else if (write && !ahead) begin
      void'(model.reg_write(addr, data));
    end
    reg_check(A_ID);
    reg_check(A_CNT_SEEDS);
    reg_check(A_STATUS);
    reg_check(A_THRESH);
    resume_after_core_reset(reset_event);
  endtask

  task automatic test_apb_core_reset();
    real phases[4] = '{1.0, 6.0, 11.0, 16.0};
    reset_event = 1;
    reset_accesses = 0;
    accesses_ahead = 0;
    stim.target = new();
    start_run();

    // the answer raised, then the reset
    step("a read of CNT_SEEDS with the core reset falling 1 ns after the edge that raises apb_pready");
    access_across_reset(0, A_CNT_SEEDS, 0, -1, 1.0, "CNT_SEEDS read with the reset after its answer");
    step("a write of STATUS with the core reset falling 1 ns after the edge that raises apb_pready");
    access_across_reset(1, A_STATUS, 'h67, -1, 1.0, "STATUS write with the reset after its answer");

    // every pclk cycle of the access
    step("core resets falling in each pclk cycle of a read of CNT_SEEDS and a write of THRESH, at four phases");
    for (int write = 0; write < 2; write++)
      for (int at = 0; at < 8; at++)
        foreach (phases[p])
          if (write) access_across_reset(1, A_THRESH, 'h25, at, phases[p], $sformatf("THRESH write, reset %0.1f ns after edge %0d", phases[p], at));
          else access_across_reset(0, A_CNT_SEEDS, 0, at, phases[p], $sformatf("CNT_SEEDS read, reset %0.1f ns after edge %0d", phases[p], at));
    $display("[%0t] apb_core_reset: %0d accesses across a core reset, %0d of them completed ahead of it",
             $time, reset_accesses, accesses_ahead);
  endtask

  // ---------------------------------------------------------------- APB writes around the fall of a core reset

  int thresh_count;
  int fall_writes;
  int fall_writes_after;
  int fall_writes_wrong;

  // a THRESH value not used before in the run, and never the value after reset or the one written ahead of a case
  function automatic int next_thresh();
    int value;
    do begin
      thresh_count++;
      value = (((thresh_count >> 3) & 7) << 4) | (thresh_count & 7);
    end while (value == 'h12 || value == 'h34);
    return value;
  endfunction

  // One write of THRESH set up at pclk edge at_edge, counted from the last edge before the fall of
  // rst_n, which comes fall_delay or a little more after that edge. A write open at the fall must
  // leave THRESH at its value after reset, and a later one must be made after the reset.
  task automatic write_around_fall(int at_edge, real fall_delay);
    int data;
    int rdata;
    int value;
    int expect_value;
    int setup_edge;
    bit err;
    bit done;
    real done_ns;
    real edge_ns;
    real fall_ns;
    real setup_ns;
    reg_write(A_THRESH, 'h12);
    data = next_thresh();

    // the write and the reset, counted from one pclk edge
    pready_edges = 0;
    pready_watch = 1;
    @(posedge pclk);
    fork
      begin
        repeat (at_edge + 2) @(posedge pclk);
        apb_edge_access(1, A_THRESH, data, rdata, err, done, done_ns, 0.5);
      end
      begin
        @(posedge apb_psel);
        setup_ns = $realtime;
      end
      begin
        repeat (3) @(posedge pclk);
        edge_ns = $realtime;
        #(clear_delay(fall_delay));
        fall_ns = $realtime;
        core_reset_now(100.0);
      end
    join
    while (release_edges < 2) @(posedge clk);
    repeat (4) @(posedge pclk);
    pready_watch = 0;

    // one completion, then THRESH as the write left it
    reg_read(A_THRESH, value);
    setup_edge = int'((setup_ns - edge_ns) / pclk_ns);
    expect_value = setup_ns < fall_ns ? 'h34 : data;
    fall_writes++;
    if (setup_ns > fall_ns) fall_writes_after++;
    if (value != expect_value) fall_writes_wrong++;
    $display("[%0t] %s: THRESH write %h set up at edge %0d, rst_n falling %0.1f ns after edge 0: completed %0d ns after the fall, pslverr %b, %0d edges with apb_pready high, THRESH %h, expected %h",
             $time, test_name, data, setup_edge, fall_ns - edge_ns, int'(done_ns - fall_ns), err, pready_edges, value, expect_value);
    check(setup_edge == at_edge, $sformatf("THRESH write set up at edge %0d, meant for edge %0d", setup_edge, at_edge));
    check(done && pready_edges == 1,
          $sformatf("THRESH write %h set up at edge %0d: completed %0d, apb_pready high at %0d pclk edges, expected 1",
                    data, setup_edge, done, pready_edges));
    check(!err, $sformatf("THRESH write %h set up at edge %0d: pslverr", data, setup_edge));
    check(value == expect_value,
          $sformatf("THRESH write %h set up at edge %0d, rst_n falling %0.1f ns after edge 0: THRESH %h after the reset, expected %h",
                    data, setup_edge, fall_ns - edge_ns, value, expect_value));

    // the model as the write left the registers, and later accesses
    if (value == data) void'(model.reg_write(A_THRESH, value));
    reg_check(A_ID);
    reg_check(A_CTRL);
    reg_check(A_STATUS);
    reg_check(A_THRESH);
  endtask

  task automatic test_apb_reset_writes();
    real phases[4] = '{1.0, 6.0, 11.0, 16.0};
    thresh_count = 0;
    fall_writes = 0;
    fall_writes_after = 0;
    fall_writes_wrong = 0;
    stop_run();

    step($sformatf("THRESH writes set up at pclk edges -2 to 7 around the fall of rst_n, at four phases, pclk %0.1f ns", pclk_ns));
    for (int at = -2; at <= 7; at++)
      foreach (phases[p]) write_around_fall(at, phases[p]);
    $display("[%0t] apb_reset_writes: %0d THRESH writes around a core reset at pclk %0.1f ns, %0d set up after the fall, %0d read back wrong",
             $time, fall_writes, pclk_ns, fall_writes_after, fall_writes_wrong);
  endtask

  // ---------------------------------------------------------------- admission margin

  // hit words of count hits at x in one layer
  function automatic void add_words(ref bit [31:0] words[$], input int layer, input int x, input int count);
    for (int n = 0; n < count; n++) words.push_back({12'd0, 4'(layer), 16'(x)});
  endfunction

  // Seed A reads layer 3 alone from an odd first address, and seed B follows at once. Variants
  // add a longer layer ahead of the four hits, layer-0 hits outside and inside A's windows, and
  // change the count or the first address.
  task automatic test_admission();
    string names[7] = '{"four hits from address 1", "a longer layer ahead of the four hits",
                        "two layer-0 hits outside the windows", "two layer-0 hits in A's windows",
                        "three hits", "five hits", "four hits from an even address"};
    int layer0[7] = '{0, 0, 2, 2, 0, 0, 1};
    int layer4[7] = '{0, 12, 0, 0, 0, 0, 0};
    int hits[7] = '{4, 4, 4, 4, 3, 5, 4};
    stim.target = new();
    for (int l = 0; l < 12; l++) stim.target.win[l] = 20;
    stim.target.xthr = 1;
    stim.target.uvthr = 1;
    start_run();
    for (int variant = 0; variant < 7; variant++) begin
      bit [31:0] words[$];
      bit [63:0] seeds[$];
      step(names[variant]);

      // the event
      for (int n = 0; n < layer0[variant]; n++) add_words(words, 0, variant == 3 ? 19990 + 20 * n : 1000 + 100 * n, 1);
      add_words(words, 3, 7000, 1);
      add_words(words, 3, 20000, hits[variant]);
      add_words(words, 3, 40000, 1);
      for (int n = 0; n < layer4[variant]; n++) add_words(words, 4, 19990 + n, 1);
      add_words(words, 4, 40000, 1);
      add_words(words, 7, 40000, 1);
      add_words(words, 8, 40000, 1);
      add_words(words, 11, 40000, 1);
      seeds.push_back(stim.make_seed(20000, 0, 0, 2 * variant));
      seeds.push_back(stim.make_seed(40000, 0, 0, 2 * variant + 1));
      push_event(variant + 1, words, seeds);
      wait_idle(5000, names[variant]);
      $display("[%0t] admission: %s, A's hits of layer 3 from address %0d, both records out",
               $time, names[variant], layer0[variant] + 1);
    end
  endtask

  // ---------------------------------------------------------------- stereo reads in later layers

  // stereo hits a stereo layer of each case, the last two under the seed of 27 words
  localparam int STEREO_CASES = 8;
  localparam int STEREO_SPREAD[STEREO_CASES][6] = '{
    '{4, 4, 4, 4, 4, 4}, '{24, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 24}, '{0, 0, 24, 0, 0, 0},
    '{0, 0, 0, 0, 12, 12}, '{1, 1, 1, 1, 1, 19}, '{0, 1, 18, 1, 4, 0}, '{0, 0, 0, 0, 0, 24}
  };

  // the review run's slowest layouts, 2 10 6 6 18 6 and 2 6 18 6 6 10
  localparam int STEREO_SLOW_SKEWS[2] = '{7, 8};

  // print and check the cycles of the seeds logged from first on
  function automatic void stereo_cycles(int first, int seeds, string what);
    string text;
    text = "";
    check(log_latency.size() - first == seeds, $sformatf("%s: %0d records of %0d seeds", what, log_latency.size() - first, seeds));
    for (int i = first; i < log_latency.size(); i++) begin
      text = {text, $sformatf(" %0d", log_latency[i])};
      check(!log_held[i] && log_latency[i] <= SEED_CYCLE_LIMIT,
            $sformatf("%s: seed %0d out after %0d cycles, above %0d", what, log_seed[i], log_latency[i], SEED_CYCLE_LIMIT));
    end
    $display("[%0t] stereo_layers: %s, out after%s cycles", $time, what, text);
  endfunction

  task automatic test_stereo_layers();
    longint x_ref;
    x_ref = 4096 * 5 + 2048;
    stim.target = new();
    for (int j = 0; j < 6; j++) begin
      stim.target.win[x_layer(j)] = 1100;
      stim.target.scale[x_layer(j)] = 111;
      stim.target.win[uv_layer(j)] = 600;
      stim.target.scale[uv_layer(j)] = 'h40;
    end
    stim.target.xthr = 1;
    stim.target.uvthr = 1;
    start_run();

    // one seed of 48 window hits a case
    step("seeds of 48 window hits with 24 stereo hits spread over the stereo layers");
    for (int c = 0; c < STEREO_CASES; c++) begin
      bit [31:0] words[$];
      bit [63:0] seeds[$];
      htf_event ev;
      seed_result_t result;
      int counts[6];
      int bank_words;
      int first;
      string what;
      if (c < 6) counts = '{8, 8, 8, 8, 8, 8};
      else counts = '{8, 7, 8, 9, 8, 8};
      for (int l = 0; l < 12; l++) begin
        if (is_x_layer(l)) begin
          for (int j = 0; j < 6; j++) if (x_layer(j) == l) begin
            if (c >= 6 && j == 5) add_words(words, l, int'(x_ref) - 8192, 1);
            add_words(words, l, int'(x_ref), counts[j]);
          end
        end else begin
          for (int s = 0; s < 6; s++) if (uv_layer(s) == l) add_words(words, l, int'(x_ref), STEREO_SPREAD[c][s]);
        end
      end
      seeds.push_back(stim.make_seed(x_ref, 0, 0, c));

      // window hits, their bank words and the stereo reads
      ev = words_event(words, c + 1);
      result = htf_model::compute_seed(stim.target, ev, seeds[0]);
      bank_words = 0;
      for (int j = 0; j < 6; j++) begin
        int low;
        int high;
        low = -1;
        high = -1;
        foreach (ev.xbank[a])
          if (((ev.xbank[a] >> 16) & 'hF) == x_layer(j) && (ev.xbank[a] & 'hFFFF) == x_ref) begin
            if (low < 0) low = a;
            high = a;
          end
        bank_words += high / 2 - low / 2 + 1;
      end
      check(result.x_window == 48 && result.uv_reads == 24 && bank_words == (c < 6 ? 24 : 27),
            $sformatf("stereo case %0d built wrong: %0d window hits in %0d words, %0d stereo reads",
                      c, result.x_window, bank_words, result.uv_reads));
      what = $sformatf("48 window hits %0d %0d %0d %0d %0d %0d in %0d words, stereo reads %0d %0d %0d %0d %0d %0d",
                       counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], bank_words,
                       STEREO_SPREAD[c][0], STEREO_SPREAD[c][1], STEREO_SPREAD[c][2], STEREO_SPREAD[c][3],
                       STEREO_SPREAD[c][4], STEREO_SPREAD[c][5]);
      first = log_latency.size();
      push_event(c + 1, words, seeds);
      wait_idle(5000, what);
      stereo_cycles(first, 1, what);
    end

    // short seeds queued for the stereo pass
    step("seeds of one or two window hits back to back, each with 24 stereo hits in stereo layer 4 or 5 alone");
    begin
      bit [31:0] words[$];
      bit [63:0] seeds[$];
      int first;
      stim.ev_clear();
      for (int i = 0; i < 8; i++) begin
        longint x;
        x = 8192 * i + 6144;
        seeds.push_back(stim.make_seed(x, 0, 0, 20 + i));
        stim.ev_add(x_layer(0), x);
        if (i % 2 == 1) stim.ev_add(x_layer(1), x);
      end
      stim.ev_words(words);
      for (int i = 0; i < 8; i++) begin
        bit [31:0] stereo[$];
        add_words(stereo, uv_layer(4 + (i / 2) % 2), 8192 * i + 6144, 24);
        foreach (stereo[n]) words.push_back(stereo[n]);
      end
      words.sort();
      first = log_latency.size();
      push_event(STEREO_CASES + 1, words, seeds);
      wait_idle(10000, "short seeds");
      stereo_cycles(first, 8, "8 seeds of 1, 2, 1, 2 window hits, stereo layers 4, 4, 5, 5, 4, 4, 5, 5");
    end

    // Stereo layers 0 to 4 each hold a hit above the window, outside the read range, so that no
    // layer's range is empty at its first region.
    step("a seed of 48 window hits with its 24 stereo reads in stereo layer 5 and a hit above every other stereo window");
    begin
      bit [31:0] words[$];
      bit [63:0] seeds[$];
      int first;
      for (int l = 0; l < 12; l++) begin
        if (is_x_layer(l)) add_words(words, l, int'(x_ref), 8);
        else if (l == uv_layer(5)) add_words(words, l, int'(x_ref), 24);
        else add_words(words, l, int'(x_ref) + 8192, 1);
      end
      seeds.push_back(stim.make_seed(x_ref, 0, 0, 40));
      first = log_latency.size();
      push_event(STEREO_CASES + 2, words, seeds);
      wait_idle(5000, "hits above");
      stereo_cycles(first, 1, "48 window hits 8 8 8 8 8 8, stereo reads 0 0 0 0 0 24, a hit above each other stereo window");
    end

    // The slowest X layouts of the review run, which take 120 cycles with their stereo reads spread
    // from layer 0, with all 24 stereo reads in stereo layer 5.
    step("the slowest W2 layouts with all 24 stereo reads in stereo layer 5");
    stop_run();
    stim.wide_geometry();
    stim.target.xthr = 4;
    start_run();
    foreach (STEREO_SLOW_SKEWS[k]) begin
      int first;
      first = log_latency.size();
      for (int e = 0; e < 4; e++) begin
        bit [31:0] words[$];
        bit [63:0] seeds[$];
        int shapes[$];
        htf_event ev;
        int number;
        number = STEREO_CASES + 3 + 4 * k + e;
        stim.ev_clear();
        stim.bound_event(STEREO_SLOW_SKEWS[k], e, BOUND_TOP[STEREO_SLOW_SKEWS[k]], seeds, shapes);
        ev = stim.ev_model(number);
        foreach (seeds[i]) begin
          seed_result_t result;
          longint px;
          result = htf_model::compute_seed(stim.target, ev, seeds[i]);
          check(result.x_found, $sformatf("slow layout event %0d seed %0d has no x candidate", e, i));
          px = htf_model::stereo_pred(stim.target, uv_layer(5), result.hyp, result.x_bin, seeds[i]);
          for (int n = 0; n < 24; n++) stim.ev_add(uv_layer(5), px + 3 * n);
        end
        stim.ev_words(words);
        push_event(number, words, seeds);
      end
      wait_idle(40000, "slow layouts");
      stereo_cycles(first, log_latency.size() - first, $sformatf("%s, stereo reads 0 0 0 0 0 24", skew_name(STEREO_SLOW_SKEWS[k])));
    end
  endtask

  // ---------------------------------------------------------------- counter clear in a stream

  // cycles from the first clk edge of a case to the clear's APB write
  localparam int CLEAR_WAIT = 140;

  // Load the event's hits, then from one clk edge push both seeds after push_at cycles and start
  // the write of CNT_CTRL.CLEAR after CLEAR_WAIT, and compare every LANE_HITS_k with CNT_WINDOW.
  task automatic clear_case(int number, int push_at, output int window);
    bit [31:0] words[$];
    int rdata;
    int value;
    int low;
    int high;
    bit err;
    bit done;
    real phase;
    string text;
    stim.ev_clear();
    for (int l = 0; l < 12; l++)
      for (int n = 0; n < 10; n++) stim.ev_add(l, 29730 + 60 * n);
    stim.ev_words(words);
    foreach (words[i]) hit_q.push(words[i]);
    hit_q.push(stim.hit_eoe(number));
    while (hit_q.size() != 0 || hit_valid) @(posedge clk);
    wait_cycles(10);

    // start on a pclk edge in the first half of a clk cycle, so that each case meets the same phases
    for (int tries = 0; tries < 8; tries++) begin
      @(posedge pclk);
      phase = $realtime - clk_rise_ns;
      phase = phase - clk_period_ns * $floor(phase / clk_period_ns);
      if (phase < clk_period_ns / 2.0) break;
    end
    @(posedge clk);
    fork
      begin
        repeat (push_at) @(posedge clk);
        seed_q.push(stim.make_seed(30000, 0, 0, (2 * number) % 256));
        seed_q.push(stim.make_seed(30000, 0, 0, (2 * number + 1) % 256));
        seed_q.push(stim.seed_eoe(number));
      end
      begin
        repeat (CLEAR_WAIT) @(posedge clk);
        apb_access(1, A_CNT_CTRL, 1, rdata, err, done);
        check(done && !err, "write of CNT_CTRL.CLEAR refused");
      end
    join
    wait_idle(5000, "counter clear");

    // the counters
    reg_read(A_CNT_WINDOW, window);
    low = window;
    high = window;
    for (int k = 0; k < NHYP; k++) begin
      reg_read(A_LANE_HITS + 4 * k, value);
      if (value < low) low = value;
      if (value > high) high = value;
    end
    check(low == window && high == window && window <= 120,
          $sformatf("seeds pushed %0d cycles after the start, the clear %0d after it: CNT_WINDOW %0d, LANE_HITS_k from %0d to %0d",
                    push_at, CLEAR_WAIT, window, low, high));
    text = $sformatf("seeds pushed at cycle %0d, clear written from cycle %0d: CNT_WINDOW %0d, LANE_HITS_k %0d to %0d",
                     push_at, CLEAR_WAIT, window, low, high);
    $display("[%0t] counter_clear: %s", $time, text);
  endtask

  task automatic test_counter_clear();
    int window;
    int classes[3];
    stim.target = new();
    for (int l = 0; l < 12; l++) stim.target.win[l] = 400;
    stim.target.xthr = 1;
    stim.target.uvthr = 1;
    start_run();

    // the clear from after both streams to ahead of the first
    step("CNT_CTRL.CLEAR written in each cycle from after both seeds' streams to ahead of the first");
    classes = '{0, 0, 0};
    for (int push_at = 0; push_at <= 190; push_at++) begin
      clear_case(push_at + 1, push_at, window);
      classes[window == 0 ? 0 : window == 120 ? 2 : 1]++;
    end
    $display("[%0t] counter_clear: %0d cases with the clear after both streams, %0d in them, %0d ahead of them",
             $time, classes[0], classes[1], classes[2]);
    check(classes[0] > 0 && classes[1] > 0 && classes[2] > 0, "counter_clear: the sweep misses the streams");
  endtask

  // ---------------------------------------------------------------- main

  initial begin
    errors = 0;
    cycle = 0;
    hits_taken = 0;
    seeds_taken = 0;
    records_seen = 0;
    max_outstanding = 0;
    foreach (record_flags[i]) record_flags[i] = 0;
    reset_checks_on = 0;
    run_low = 1;
    done_rises = 0;
    pin_done_prev = 0;
    pin_fail_prev = 0;
    last_record_cycle = 0;
    resume_event = 0;
    bist_measured = 0;
    fault_m = -1;
    fault_addr = 0;
    fault_port = 0;
    htf_model_pkg::set_lanes(LANES);
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($urandom(seed_value));
    pclk_phase_ns = 0.5 + $urandom_range(18000) / 1000.0;
    model = new();
    hit_q = new();
    seed_q = new();
    stim = new();
    model.verbose = $test$plusargs("verbose");

    rst_n = 1;
    presetn = 1;
    apb_psel <= 0;
    apb_penable <= 0;
    apb_pwrite <= 0;
    apb_paddr <= 0;
    apb_pwdata <= 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 0;
    cand_ready <= 0;
    hit_valid <= 0;
    hit_data <= 0;
    seed_valid <= 0;
    seed_data <= 0;
    hit_gap_pct = 0;
    seed_gap_pct = 0;
    ready_pct = 100;
    ready_low = 0;
    ready_pulse_cycle = -1;
    release_edges = 0;
    expect_fail_pin = 0;
    pin_hold = 0;
    apb_abort = 0;
    apb_on_clk = 0;
    clk_stop = 0;
    pclk_stop = 0;
    htf_macro_probe_pkg::scan_mode = 0;
    first_after_resync = 0;
    $display("[%0t] test %s, seed %0d, clk %0.3f ns", $time, test_name, seed_value, period_ns);

    power_up();
    case (test_name)
      "workload": test_workload();
      "bist": test_bist(0);
      "bist_fault": test_bist(1);
      "random": test_random();
      "registers": begin
        test_registers();
        // a BIST run with the fault that the run names, in a hit-buffer bank
        if ($test$plusargs("fault_macro=")) test_bist(1);
        // the overflow bits of ECO 1, from a core reset
        if ($test$plusargs("overflow")) begin
          stop_run();
          core_reset(100.0);
          test_overflow();
        end
      end
      "resets": begin
        test_resets();
        // APB accesses across a core reset
        stop_run();
        test_apb_core_reset();
        // APB writes set up around the fall of a core reset
        test_apb_reset_writes();
      end
      "review": begin
        test_review();
        // the admission margin and stereo reads in later stereo layers
        stop_run();
        test_admission();
        stop_run();
        test_stereo_layers();
      end
      "cases": test_cases();
      "backpressure": begin
        test_backpressure();
        // a counter clear during a stream
        stop_run();
        test_counter_clear();
      end
      "slots": test_slots();
      "overflow": test_overflow();
      "lanes": test_lanes();
      "apb_core_reset": test_apb_core_reset();
      "apb_reset_writes": test_apb_reset_writes();
      "admission": test_admission();
      "stereo_layers": test_stereo_layers();
      "counter_clear": test_counter_clear();
      default: check(0, $sformatf("unknown test %s", test_name));
    endcase

    // every seed with 48 x-window hits in this run
    check_seed_cycles();

    errors += model.errors;
    $display("[%0t] records with track %0d, x found %0d, uv found %0d, x overflow %0d, uv overflow %0d, truncated %0d, bank full %0d",
             $time, record_flags[0], record_flags[1], record_flags[2], record_flags[3], record_flags[4], record_flags[5], record_flags[6]);
    $display("[%0t] test %s: %0d records, %0d seeds, %0d hit words, %0d errors",
             $time, test_name, records_seen, seeds_taken, hits_taken, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s failed with %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
