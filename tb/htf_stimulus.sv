// Naivasha-HTF testbench stimulus

`timescale 1ns/1ps

package htf_tb_pkg;
  import htf_model_pkg::*;

  // words waiting for one bus
  class htf_word_queue;
    bit [63:0] words[$];

    function void push(bit [63:0] word);
      words.push_back(word);
    endfunction

    function bit [63:0] front();
      return words[0];
    endfunction

    function void pop();
      void'(words.pop_front());
    endfunction

    function int size();
      return words.size();
    endfunction

    function void clear();
      words.delete();
    endfunction
  endclass

  // events built layer by layer, and the configuration they are built for
  class htf_stimulus;
    htf_config target;
    int unsigned hits[$];

    function new();
      target = new();
    endfunction

    function void ev_clear();
      hits.delete();
    endfunction

    // hits are kept as {layer, x}, so a plain sort orders them as the bus wants
    function void ev_add(int layer, longint x);
      if (x >= 0 && x <= 65535) hits.push_back((layer << 16) | int'(x));
    endfunction

    function bit ev_has(int layer, int x);
      foreach (hits[i]) if (hits[i] == ((layer << 16) | x)) return 1;
      return 0;
    endfunction

    // hit words sorted by layer and x, duplicates removed
    function void ev_words(ref bit [31:0] words[$]);
      int unsigned sorted[$];
      words.delete();
      sorted = hits;
      sorted.sort();
      foreach (sorted[i]) begin
        if (i > 0 && sorted[i] == sorted[i - 1]) continue;
        words.push_back(sorted[i]);
      end
    endfunction

    // the event as the model loads it, for the generators
    function htf_event ev_model(int number);
      htf_event ev;
      bit [31:0] words[$];
      ev = new();
      ev.number = number;
      ev_words(words);
      foreach (words[i]) begin
        if (is_x_layer(words[i][19:16])) begin
          if (ev.xbank.size() < BANK_WORDS) ev.xbank.push_back(words[i][19:0]);
          else ev.full = 1;
        end else begin
          if (ev.uvbank.size() < BANK_WORDS) ev.uvbank.push_back(words[i][19:0]);
          else ev.full = 1;
        end
      end
      return ev;
    endfunction

    function bit [63:0] make_seed(longint x_ref, int slope, int curv, int id);
      return {1'b0, 7'd0, 8'(id), 16'(curv), 16'(slope), 16'(x_ref)};
    endfunction

    function bit [31:0] hit_eoe(int number);
      return {1'b1, 23'd0, 8'(number)};
    endfunction

    function bit [63:0] seed_eoe(int number);
      return {1'b1, 55'd0, 8'(number)};
    endfunction

    // stereo hits of every seed with an x candidate: count per layer at px plus the given offsets
    function void add_stereo(bit [63:0] seeds[$], int number, int per_layer, int spacing);
      htf_event ev;
      seed_result_t result;
      ev = ev_model(number);
      foreach (seeds[i]) begin
        result = htf_model::compute_seed(target, ev, seeds[i]);
        if (!result.x_found) continue;
        for (int s = 0; s < 6; s++) begin
          longint px;
          px = htf_model::stereo_pred(target, uv_layer(s), result.hyp, result.x_bin, seeds[i]);
          for (int n = 0; n < per_layer; n++) ev_add(uv_layer(s), px + n * spacing);
        end
      end
    endfunction

    // sustained geometry: windows of one region, bins a quarter of a pitch unit
    function void workload_geometry();
      target = new();
      for (int j = 0; j < 6; j++) begin
        int l;
        l = x_layer(j);
        target.dz[l] = 64 * l;
        target.cq[l] = 4 * l * l;
        target.step[l] = 40 + 8 * j;
        target.scale[l] = 'h100;
        target.win[l] = 256;
      end
      for (int s = 0; s < 6; s++) begin
        int l;
        l = uv_layer(s);
        target.dz[l] = 64 * l;
        target.cq[l] = 4 * l * l;
        target.step[l] = 40 + 4 * s;
        target.scale[l] = 'h100;
        target.win[l] = 200;
        target.dzb[l] = 32 + 8 * s;
      end
      target.xthr = 4;
      target.uvthr = 3;
    endfunction

    // x hits of one region shared by two seeds, 8 per x layer inside both windows
    function bit workload_region(int region, int first_id, ref bit [63:0] seeds[$]);
      bit [63:0] pair[2];
      int track_hyp[2];
      longint lo[2];
      longint hi[2];
      longint x_ref;
      for (int attempt = 0; attempt < 20; attempt++) begin
        bit ok;
        ok = 1;
        x_ref = region * 4096 + 1000 + $urandom_range(800);
        pair[0] = make_seed(x_ref, $urandom_range(128) - 64, $urandom_range(128) - 64, first_id);
        pair[1] = make_seed(x_ref + $urandom_range(100), $urandom_range(128) - 64, $urandom_range(128) - 64, first_id + 1);
        track_hyp[0] = $urandom_range(NHYP - 1);
        track_hyp[1] = $urandom_range(NHYP - 1);
        for (int j = 0; j < 6 && ok; j++) begin
          int l;
          int placed[$];
          longint low;
          longint high;
          l = x_layer(j);
          for (int p = 0; p < 2; p++) htf_model::x_window(target, l, pair[p], lo[p], hi[p]);
          low = lo[0] > lo[1] ? lo[0] : lo[1];
          high = hi[0] < hi[1] ? hi[0] : hi[1];
          if (low < region * 4096 || high > region * 4096 + 4095 || high - low < 200) begin
            ok = 0;
            break;
          end
          for (int n = 0; n < 3; n++)
            placed.push_back(int'(htf_model::lane_pred(target, l, track_hyp[0], pair[0])) + n);
          for (int n = 0; n < 2; n++)
            placed.push_back(int'(htf_model::lane_pred(target, l, track_hyp[1], pair[1])) + 2 * n);
          foreach (placed[i]) if (placed[i] < low || placed[i] > high) ok = 0;
          while (ok && placed.size() < 8) begin
            int x;
            bit seen;
            x = int'(low) + $urandom_range(int'(high - low));
            seen = 0;
            foreach (placed[i]) if (placed[i] == x) seen = 1;
            if (!seen) placed.push_back(x);
          end
          placed.sort();
          for (int i = 1; i < placed.size(); i++) if (placed[i] == placed[i - 1]) ok = 0;
          if (ok) foreach (placed[i]) ev_add(l, placed[i]);
        end
        if (ok) begin
          seeds.push_back(pair[0]);
          seeds.push_back(pair[1]);
          return 1;
        end
        begin
          int unsigned kept[$];
          foreach (hits[i])
            if (!is_x_layer(hits[i] >> 16) || ((hits[i] & 'hFFFF) >> 12) != region) kept.push_back(hits[i]);
          hits = kept;
        end
      end
      return 0;
    endfunction

    function void random_geometry();
      target = new();
      for (int l = 0; l < 12; l++) begin
        target.dz[l] = $urandom_range(4000) - 2000;
        target.cq[l] = $urandom_range(4000) - 2000;
        target.step[l] = $urandom_range(600) - 300;
        target.scale[l] = 'h20 + $urandom_range('h7E0);
        target.win[l] = $urandom_range(2500);
        target.dzb[l] = is_x_layer(l) ? 0 : $urandom_range(4000) - 2000;
      end
      target.xthr = 2 + $urandom_range(3);
      target.uvthr = 1 + $urandom_range(3);
    endfunction

    // R7: one lane holds a split track and a lone track
    function void lane_geometry();
      target = new();
      for (int j = 0; j < 6; j++) begin
        target.step[x_layer(j)] = 600;
        target.win[x_layer(j)] = 300;
      end
      target.xthr = 4;
      target.uvthr = 3;
    endfunction

    // one sustained-workload event: 16 seeds of 48 window hits in the odd regions, background in the even ones
    function bit workload_event(int number, int seed_count, ref bit [31:0] words[$], ref bit [63:0] seeds[$]);
      bit ok;
      ok = 1;
      ev_clear();
      for (int r = 0; r < seed_count / 2; r++)
        if (!workload_region(2 * r + 1, 2 * r + 16 * (number % 8), seeds)) ok = 0;
      for (int r = 0; r < 8; r++) begin
        for (int j = 0; j < 6; j++)
          for (int n = 0; n < 2; n++) ev_add(x_layer(j), 2 * r * 4096 + 200 + $urandom_range(3600));
        for (int s = 0; s < 6; s++) ev_add(uv_layer(s), 2 * r * 4096 + 200 + $urandom_range(3600));
      end
      add_stereo(seeds, number, 2, 3);
      ev_words(words);
      return ok;
    endfunction

    function bit small_event(int number, int seed_count, ref bit [31:0] words[$], ref bit [63:0] seeds[$]);
      bit ok;
      ok = 1;
      ev_clear();
      for (int r = 0; r < (seed_count + 1) / 2; r++)
        if (!workload_region(2 * r + 1, 2 * r, seeds)) ok = 0;
      while (seeds.size() > seed_count) void'(seeds.pop_back());
      add_stereo(seeds, number, 2, 3);
      ev_words(words);
      return ok;
    endfunction

    // random hits, tracks on some seeds, the odd bad word
    function bit random_event(int number, bit big, ref bit [31:0] words[$], ref bit [63:0] seeds[$]);
      bit ok;
      int seed_count;
      ok = 1;
      ev_clear();
      seed_count = $urandom_range(16);
      for (int i = 0; i < seed_count; i++) begin
        bit [63:0] seed;
        longint x_ref;
        x_ref = $urandom_range(65535);
        seed = make_seed(x_ref, $urandom_range(4000) - 2000, $urandom_range(4000) - 2000, $urandom_range(255));
        seeds.push_back(seed);
        if ($urandom_range(3) != 0) begin
          int hyp;
          hyp = $urandom_range(NHYP - 1);
          for (int j = 0; j < 6; j++) begin
            if ($urandom_range(7) == 0) continue;
            for (int n = 0; n < 1 + $urandom_range(2); n++)
              ev_add(x_layer(j), htf_model::lane_pred(target, x_layer(j), hyp, seed) + $urandom_range(6) - 3);
          end
        end
      end
      for (int l = 0; l < 12; l++) begin
        int count;
        count = big ? 90 + $urandom_range(10) : $urandom_range(30);
        for (int n = 0; n < count; n++) ev_add(l, $urandom_range(65535));
      end
      if ($urandom_range(1) == 0) add_stereo(seeds, number, 1 + $urandom_range(2), 1 + $urandom_range(20));
      ev_words(words);

      // an out-of-order hit and a bad layer now and then
      if ($urandom_range(4) == 0 && words.size() > 4) begin
        int at;
        at = 1 + $urandom_range(words.size() - 2);
        if (words[at - 1][15:0] > 0 && words[at - 1][19:16] == words[at][19:16])
          words.insert(at, {words[at - 1][31:16], words[at - 1][15:0] - 16'd1 - 16'($urandom_range(words[at - 1][15:0] - 1))});
      end
      if ($urandom_range(6) == 0) words.push_back({12'd0, 4'd12 + 4'($urandom_range(3)), 16'($urandom_range(65535))});
      return ok;
    endfunction

    function bit directed_lane_event(int number, int variant, int id, ref bit [63:0] seed, ref bit [31:0] words[$], ref bit [63:0] seeds[$]);
      bit ok;
      int hyp;
      ok = 1;
      hyp = 5;
      ev_clear();
      seed = make_seed(20000, 0, 0, id);
      seeds.push_back(seed);
      for (int j = 0; j < 6; j++) begin
        longint pred;
        pred = htf_model::lane_pred(target, x_layer(j), hyp, seed);
        if (variant == 0) begin
          if (j <= 4) ev_add(x_layer(j), pred + 20 - 128);
          if (j >= 1) ev_add(x_layer(j), pred + 21 - 128);
          if (j <= 3) ev_add(x_layer(j), pred + 40 - 128);
        end else begin
          ev_add(x_layer(j), pred + 60 - 128);
          if (j != 2) ev_add(x_layer(j), pred + 100 - 128);
          if (j >= 2) ev_add(x_layer(j), pred + 150 - 128);
          for (int n = 0; n < 4; n++) ev_add(x_layer(j), pred + $urandom_range(255) - 128);
          if (j < 4) begin
            ev_add(x_layer(j), pred + 200 - 128);
            ev_add(x_layer(j), pred + 230 - 128);
            ev_add(x_layer(j), pred + 10 - 128);
          end
        end
      end
      ev_words(words);
      return ok;
    endfunction
  endclass

endpackage
