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

  // From a sweep of 800 seeds drawn as in lead_event with the simulator's own random numbers, the 25
  // events that held its seeds above 120 cycles, each seed with the other three of its event. A row
  // is x_ref, then the hits below and above the window in x layers 0 to 5, one hex digit a layer.
  localparam int LEAD_LIST_EVENTS = 25;
  localparam int LEAD_LIST[4 * LEAD_LIST_EVENTS][3] = '{
    '{5742, 24'h355655, 24'h200220}, '{20389, 24'h602512, 24'h201110}, '{35903, 24'h314141, 24'h100011}, '{47351, 24'h656145, 24'h010022},
    '{7982, 24'h264061, 24'h122212}, '{19233, 24'h241231, 24'h112200}, '{32973, 24'h326524, 24'h212122}, '{46042, 24'h665422, 24'h221221},
    '{5053, 24'h165065, 24'h221122}, '{21830, 24'h250546, 24'h012220}, '{34447, 24'h566204, 24'h002220}, '{46428, 24'h443305, 24'h111211},
    '{6098, 24'h524323, 24'h100002}, '{21175, 24'h661661, 24'h022010}, '{32696, 24'h140301, 24'h210212}, '{46942, 24'h631350, 24'h010202},
    '{7181, 24'h050023, 24'h121221}, '{18236, 24'h363255, 24'h022200}, '{34982, 24'h156066, 24'h102011}, '{48956, 24'h656252, 24'h112211},
    '{4128, 24'h602201, 24'h022202}, '{20358, 24'h411612, 24'h112022}, '{32916, 24'h666412, 24'h021021}, '{46474, 24'h330234, 24'h020000},
    '{5939, 24'h610551, 24'h100210}, '{18825, 24'h443526, 24'h120212}, '{33108, 24'h544404, 24'h120100}, '{46829, 24'h631661, 24'h212021},
    '{7468, 24'h442455, 24'h020102}, '{18666, 24'h526110, 24'h021122}, '{35306, 24'h551665, 24'h101021}, '{48564, 24'h356235, 24'h010201},
    '{6781, 24'h454152, 24'h112202}, '{19322, 24'h650566, 24'h222102}, '{32516, 24'h400401, 24'h100122}, '{46619, 24'h052425, 24'h022201},
    '{5264, 24'h366640, 24'h021110}, '{20476, 24'h224243, 24'h120200}, '{33968, 24'h431365, 24'h110212}, '{47847, 24'h223510, 24'h001002},
    '{6002, 24'h321042, 24'h001010}, '{21473, 24'h660000, 24'h201200}, '{32281, 24'h465456, 24'h102021}, '{46070, 24'h115261, 24'h011100},
    '{6610, 24'h222663, 24'h210220}, '{19527, 24'h363531, 24'h012011}, '{35426, 24'h656641, 24'h000002}, '{47780, 24'h320466, 24'h011122},
    '{6714, 24'h211063, 24'h022210}, '{20720, 24'h655626, 24'h001021}, '{33872, 24'h200026, 24'h222210}, '{47143, 24'h355135, 24'h111221},
    '{5791, 24'h203130, 24'h010220}, '{19833, 24'h111215, 24'h101022}, '{33682, 24'h554145, 24'h001220}, '{49520, 24'h530423, 24'h222210},
    '{5557, 24'h313056, 24'h010100}, '{19780, 24'h560425, 24'h201211}, '{33583, 24'h340606, 24'h221001}, '{46923, 24'h640323, 24'h201222},
    '{5143, 24'h466240, 24'h000210}, '{20610, 24'h000000, 24'h022210}, '{33100, 24'h664110, 24'h120112}, '{48486, 24'h546544, 24'h101020},
    '{7475, 24'h400251, 24'h010120}, '{21126, 24'h463556, 24'h101000}, '{34866, 24'h456356, 24'h202112}, '{49925, 24'h566504, 24'h100221},
    '{6924, 24'h313532, 24'h011212}, '{18482, 24'h552140, 24'h002222}, '{35716, 24'h614052, 24'h121212}, '{49872, 24'h034601, 24'h002011},
    '{7554, 24'h444362, 24'h100012}, '{18588, 24'h640256, 24'h022002}, '{33586, 24'h435460, 24'h110000}, '{48160, 24'h056526, 24'h112121},
    '{4270, 24'h460132, 24'h122222}, '{18824, 24'h154103, 24'h022010}, '{35214, 24'h023460, 24'h001221}, '{46292, 24'h526412, 24'h211000},
    '{7641, 24'h226046, 24'h200202}, '{20144, 24'h506452, 24'h100000}, '{32860, 24'h546461, 24'h022000}, '{49182, 24'h425261, 24'h001121},
    '{4052, 24'h613030, 24'h200212}, '{20272, 24'h666424, 24'h112122}, '{34214, 24'h240262, 24'h001000}, '{48967, 24'h032306, 24'h002201},
    '{6553, 24'h365546, 24'h122200}, '{18745, 24'h354103, 24'h200020}, '{32045, 24'h146566, 24'h011012}, '{47011, 24'h532621, 24'h011211},
    '{5408, 24'h535150, 24'h020002}, '{20239, 24'h026664, 24'h212000}, '{33109, 24'h454416, 24'h202112}, '{47364, 24'h632124, 24'h210000},
    '{6971, 24'h554466, 24'h210211}, '{19490, 24'h166160, 24'h000120}, '{33200, 24'h501333, 24'h001112}, '{47742, 24'h052420, 24'h201012}
  };

  // window hits a layer in the skewed cases of the sampled-index bound, and whether they sit at the
  // top of the window
  // The 2, 10, 6, 6, 18, 6 and 2, 6, 18, 6, 6, 10 layouts, with a short layer 0 ahead of three
  // layers of equal length, take the most cycles of all the layouts tried, 120 a seed.
  // The cases run sends the last layout again, whose later layers each end in their first word.
  localparam int BOUND_SKEWS = 22;
  localparam int BOUND_SKEW[BOUND_SKEWS][6] = '{
    '{2, 2, 2, 2, 2, 38}, '{1, 1, 1, 1, 1, 43}, '{3, 3, 3, 3, 3, 33},
    '{1, 1, 1, 1, 22, 22}, '{4, 4, 4, 4, 16, 16}, '{1, 15, 1, 15, 1, 15},
    '{0, 0, 0, 0, 0, 48}, '{2, 10, 6, 6, 18, 6}, '{2, 6, 18, 6, 6, 10},
    '{2, 2, 2, 2, 2, 38}, '{1, 1, 1, 1, 1, 43}, '{38, 2, 2, 2, 2, 2},
    '{43, 1, 1, 1, 1, 1}, '{2, 2, 38, 2, 2, 2}, '{1, 1, 43, 1, 1, 1},
    '{1, 1, 1, 1, 5, 39}, '{3, 3, 3, 3, 3, 33}, '{1, 1, 1, 1, 22, 22},
    '{4, 4, 4, 4, 16, 16}, '{1, 15, 1, 15, 1, 15}, '{2, 10, 6, 6, 18, 6},
    '{43, 1, 1, 1, 1, 1}
  };
  localparam bit BOUND_TOP[BOUND_SKEWS] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0};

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
        track_hyp[0] = $urandom_range(hypotheses - 1);
        track_hyp[1] = $urandom_range(hypotheses - 1);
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
          hyp = $urandom_range(hypotheses - 1);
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

    // lanes 700 apart with two x per bin, so a lane's hits fall outside every other lane's bins
    function void slot_geometry(int threshold);
      target = new();
      for (int j = 0; j < 6; j++) begin
        target.step[x_layer(j)] = 700;
        target.scale[x_layer(j)] = 'h200;
        target.win[x_layer(j)] = 300;
      end
      target.xthr = threshold;
      target.uvthr = 3;
    endfunction

    // each seed position owns three regions, so no seed reads another's hits
    function longint slot_origin(int position);
      return 12288 * position + 300;
    endfunction

    function bit [63:0] slot_seed(int position, int id);
      return make_seed(slot_origin(position), 0, 0, id);
    endfunction

    // one or two votes of x layer j into a bin of the lane of hypothesis hyp
    function void slot_vote(int position, int hyp, int j, int bin, int count = 1);
      longint x;
      x = slot_origin(position) + 700 * hyp + 2 * (bin - 128);
      for (int n = 0; n < count && n < 2; n++) ev_add(x_layer(j), x + n);
    endfunction

    // a bin in every x layer from first to last
    function void slot_track(int position, int hyp, int bin, int first, int last, int count = 1);
      for (int j = first; j <= last; j++) slot_vote(position, hyp, j, bin, count);
    endfunction

    // two votes beside a slot's bin from one layer stay below a threshold of 2 and hide its peak
    function void slot_hidden(int position, int hyp, int bin);
      slot_track(position, hyp, bin, 0, 1);
      slot_vote(position, hyp, 0, bin + 1, 2);
    endfunction

    // directed slot cases, the thresholds they need in slot_case_threshold
    localparam int SLOT_CASES = 42;

    function int slot_case_threshold(int which);
      if (which == 34 || which == 35 || which == 37 || which == 38) return 2;
      return which < 19 || which >= 27 ? 1 : which < 25 ? 2 : 3;
    endfunction

    function void slot_case(int which, int position, int hyp);
      int slot_bins[4];
      case (which)
        // a vote below a slot's votes beside it changes nothing
        0: begin
          slot_vote(position, hyp, 0, 80, 2);
          slot_vote(position, hyp, 1, 81);
        end
        // a tie frees both neighbours, and a later bin takes a slot
        1: begin
          slot_vote(position, hyp, 0, 100, 2);
          slot_vote(position, hyp, 0, 102);
          slot_vote(position, hyp, 1, 101, 2);
          slot_vote(position, hyp, 2, 104);
        end
        // a vote above both neighbours takes the lower slot and frees the other
        2: begin
          slot_vote(position, hyp, 0, 60);
          slot_vote(position, hyp, 0, 62);
          slot_vote(position, hyp, 1, 61, 2);
          slot_vote(position, hyp, 2, 64);
        end
        // bins 0 and 255 are not neighbours
        3: begin
          slot_track(position, hyp, 0, 0, 2);
          slot_track(position, hyp, 255, 0, 2);
        end
        // the bin across the edge has more votes and must not count as a neighbour
        4: begin
          slot_track(position, hyp, 255, 0, 2);
          slot_track(position, hyp, 0, 3, 4, 2);
          slot_vote(position, hyp, 5, 254);
        end
        5: begin
          slot_track(position, hyp, 0, 0, 2);
          slot_track(position, hyp, 255, 3, 4, 2);
          slot_vote(position, hyp, 5, 1);
        end
        // a fifth bin of equal rank overflows without a replace, then replaces the lowest
        6: begin
          foreach (slot_bins[i]) slot_vote(position, hyp, 0, 10 + 20 * i);
          slot_vote(position, hyp, 0, 90);
          slot_vote(position, hyp, 1, 90);
        end
        // equal peaks either side of a power of two, the lower bin wins
        7, 8, 9, 10, 11, 12: begin
          int bit_value;
          bit_value = 1 << (which - 5);
          slot_track(position, hyp, bit_value + 1, 0, 1);
          slot_track(position, hyp, bit_value - 1, 0, 1);
        end
        // four slots, the best in each in turn, with votes of 6
        13, 14, 15, 16: begin
          slot_bins = '{20, 84, 148, 212};
          foreach (slot_bins[i]) slot_vote(position, hyp, 0, slot_bins[i]);
          foreach (slot_bins[i]) if (i != which - 13) slot_vote(position, hyp, 1 + i % 2, slot_bins[i]);
          slot_track(position, hyp, slot_bins[which - 13], 1, 3, 2);
        end
        // four slots of equal rank, where the bins differ in their upper bits
        17: begin
          slot_bins = '{3, 66, 130, 193};
          foreach (slot_bins[i]) slot_track(position, hyp, slot_bins[i], 0, 1);
        end
        18: begin
          slot_bins = '{125, 131, 60, 70};
          foreach (slot_bins[i]) slot_track(position, hyp, slot_bins[i], 0, 2, 1 + i / 2);
        end
        // a vote that reaches the threshold with more votes takes its neighbour's slot
        19: begin
          slot_vote(position, hyp, 0, 50);
          slot_vote(position, hyp, 0, 51, 2);
          slot_vote(position, hyp, 1, 50);
          slot_vote(position, hyp, 1, 51);
        end
        // four slots and a fifth bin below the threshold, the best in the last slot
        20: begin
          slot_bins = '{20, 40, 60, 80};
          foreach (slot_bins[i]) slot_track(position, hyp, slot_bins[i], 0, 1);
          slot_vote(position, hyp, 2, 100);
          slot_track(position, hyp, 80, 2, 3);
        end
        // a vote of equal rank to the lowest slot replaces nothing, three slots hidden
        21, 22, 23, 24: begin
          int low_bin;
          int high_bin;
          low_bin = which == 21 ? 100 : which == 22 ? 120 : which == 23 ? 62 : 126;
          high_bin = which == 21 ? 200 : which == 22 ? 130 : which == 23 ? 66 : 140;
          slot_hidden(position, hyp, 10);
          slot_hidden(position, hyp, 30);
          slot_hidden(position, hyp, 45);
          slot_track(position, hyp, low_bin, 0, 1);
          slot_track(position, hyp, high_bin, 0, 1);
        end
        // four slots where the best is hidden by a neighbour below the threshold
        25: begin
          slot_track(position, hyp, 20, 0, 2);
          slot_track(position, hyp, 40, 0, 3);
          slot_vote(position, hyp, 0, 39, 2);
          slot_vote(position, hyp, 1, 39, 2);
          slot_track(position, hyp, 100, 0, 3);
          slot_vote(position, hyp, 0, 101, 2);
          slot_vote(position, hyp, 1, 101, 2);
          slot_track(position, hyp, 150, 0, 2);
        end
        // bin 0 in each slot in turn, with bin 255 beating it in votes, the two not neighbours
        27, 28, 29, 30: begin
          for (int k = 0; k < which - 27; k++) slot_vote(position, hyp, 0, 60 + 40 * k);
          slot_track(position, hyp, 0, 1, 3);
          slot_track(position, hyp, 255, 4, 5, 2);
        end
        // a vote beside a slot takes no free slot, so the last of the bins after it fits without overflow
        31, 32, 33: begin
          for (int k = 0; k < which - 30; k++) slot_vote(position, hyp, 0, 30 + 40 * k, 2);
          slot_vote(position, hyp, 1, 31);
          for (int k = 0; k < 4 - (which - 30); k++) slot_vote(position, hyp, 2, 150 + 30 * k);
        end
        // with every slot taken, a vote beside a hidden slot frees it and replaces no other
        34: begin
          slot_hidden(position, hyp, 10);
          slot_hidden(position, hyp, 30);
          slot_hidden(position, hyp, 50);
          slot_track(position, hyp, 200, 0, 1);
          slot_track(position, hyp, 29, 2, 3);
        end
        26: begin
          slot_track(position, hyp, 200, 0, 3);
          slot_vote(position, hyp, 0, 201, 2);
          slot_vote(position, hyp, 2, 201, 2);
          slot_track(position, hyp, 120, 0, 2);
          slot_vote(position, hyp, 0, 121, 2);
          slot_vote(position, hyp, 1, 121, 2);
          slot_track(position, hyp, 30, 0, 3);
          slot_track(position, hyp, 150, 0, 2);
        end
        // a tie beside a slot below the threshold keeps it, so a fifth bin overflows
        35: begin
          slot_bins = '{20, 60, 100, 140};
          foreach (slot_bins[i]) slot_track(position, hyp, slot_bins[i], 0, 1);
          slot_vote(position, hyp, 2, 21, 2);
          slot_track(position, hyp, 200, 3, 4);
        end
        // Bin 255 ties bin 0's slot and takes a slot of its own, the two not neighbours. Bin 0 votes in
        // layer 0, which the stream reads first, so its slot is there when bin 255 votes.
        36: begin
          slot_vote(position, hyp, 0, 0);
          slot_vote(position, hyp, 1, 255);
        end
        // With every slot taken, the stream's last vote takes slot 0 beside it while the best is in
        // slot 3. The hit counts set the layer order 0 to 5, so that vote comes last, in layer 5.
        37: begin
          slot_track(position, hyp, 200, 0, 1);
          slot_track(position, hyp, 230, 0, 1);
          slot_vote(position, hyp, 0, 20);
          slot_vote(position, hyp, 2, 20);
          slot_track(position, hyp, 140, 1, 3, 2);
          slot_vote(position, hyp, 4, 140);
          slot_vote(position, hyp, 1, 201, 2);
          slot_vote(position, hyp, 5, 201);
        end
        // A hidden fifth bin beats every slot but replaces only the lowest, so the best stays in
        // slot 1. The hit counts set the layer order 0 to 5 and the slots fill as 100, 40, 160, 220.
        38: begin
          foreach (slot_bins[i]) slot_vote(position, hyp, 0, 40 + 60 * i);
          slot_vote(position, hyp, 1, 100);
          slot_vote(position, hyp, 1, 31, 2);
          slot_vote(position, hyp, 2, 40);
          slot_vote(position, hyp, 2, 160);
          slot_vote(position, hyp, 3, 220);
          slot_track(position, hyp, 30, 4, 5);
        end
        // Case 36 again with bin 0 in slots 1 to 3, behind one to three bins of layer 0. With every
        // slot taken, bin 255 ranks below them all and overflows.
        39, 40, 41: begin
          for (int k = 0; k < which - 38; k++) slot_vote(position, hyp, 0, 60 + 40 * k);
          slot_vote(position, hyp, 1, 0);
          slot_vote(position, hyp, 2, 255);
        end
      endcase
    endfunction

    // Slot k's bin first votes in layer k and reaches the threshold in layer k + threshold - 1,
    // so the slots fill in order. Each bin votes in span layers, the first extra of them twice.
    function void slot_layout(int position, int hyp, int threshold, int slot_bins[4], int spans[4],
                              int extra[4], bit hidden[4]);
      for (int k = 0; k < 4; k++) begin
        for (int l = 0; l < spans[k]; l++) slot_vote(position, hyp, k + l, slot_bins[k], l < extra[k] ? 2 : 1);
        if (hidden[k]) for (int l = 0; l < threshold - 1; l++) slot_vote(position, hyp, l, slot_bins[k] + 1, 2);
      end
    endfunction

    // a bin below threshold until layer 5, where it ties a slot beside it and frees it
    function void slot_free(int position, int hyp, int threshold, int bin, int votes);
      for (int l = 0; l < threshold - 1; l++) slot_vote(position, hyp, l, bin);
      slot_vote(position, hyp, 5, bin, votes - threshold + 1);
    endfunction

    // slot families, each case numbered from 0 to slot_family_size - 1
    localparam int SLOT_FAMILIES = 6;

    function int slot_family_size(int family);
      case (family)
        0: return 12;
        1: return 24;
        2: return 16;
        3: return 4;
        4: return 2;
        default: return 8;
      endcase
    endfunction

    function int slot_family_threshold(int family);
      return family == 3 ? 3 : 2;
    endfunction

    function void slot_family(int family, int index, int position, int hyp);
      int slot_bins[4];
      int spans[4];
      int extra[4];
      bit hidden[4];
      int first;
      int second;
      int others[$];
      spans = '{2, 2, 2, 2};
      extra = '{0, 0, 0, 0};
      hidden = '{0, 0, 0, 0};
      first = (index % 12) / 3;
      second = (index % 12) % 3;
      if (second >= first) second++;
      for (int k = 0; k < 4; k++) if (k != first && k != second) others.push_back(k);
      case (family)
        // ordered pairs of slots, a best and a second peak, a third slot hidden and a fourth freed
        0: begin
          slot_bins = '{40, 100, 160, 220};
          spans[first] = 3;
          extra[first] = 2;
          spans[second] = 3;
          extra[second] = 1;
          hidden[others[0]] = 1;
          slot_layout(position, hyp, 2, slot_bins, spans, extra, hidden);
          slot_free(position, hyp, 2, slot_bins[others[1]] - 1, 2);
        end

        // ordered pairs of slots with equal peaks either side of 64 or 128, the lower bin wins
        1: begin
          int boundary;
          boundary = index < 12 ? 64 : 128;
          slot_bins[first] = boundary + 2;
          slot_bins[second] = boundary - 4;
          slot_bins[others[0]] = 16;
          slot_bins[others[1]] = 236;
          spans[first] = 3;
          extra[first] = 1;
          spans[second] = 3;
          extra[second] = 1;
          slot_layout(position, hyp, 2, slot_bins, spans, extra, hidden);
        end

        // a fifth bin of equal rank to the lowest slot, either side of 64 or 128, three slots hidden
        2: begin
          int boundary;
          int lowest;
          int low_bins[3];
          int fifth;
          int n;
          lowest = index % 4;
          boundary = (index / 4) % 2 == 0 ? 64 : 128;
          low_bins = '{10, 22, 34};
          n = 0;
          for (int k = 0; k < 4; k++) begin
            if (k == lowest) continue;
            slot_bins[k] = low_bins[n];
            hidden[k] = 1;
            n++;
          end
          slot_bins[lowest] = index < 8 ? boundary - 4 : boundary + 4;
          fifth = index < 8 ? boundary + 4 : boundary - 4;
          slot_layout(position, hyp, 2, slot_bins, spans, extra, hidden);
          slot_vote(position, hyp, 4, fifth);
          slot_vote(position, hyp, 5, fifth);
        end

        // a hidden fifth bin above every slot replaces only the lowest, not the best in slot index
        3: begin
          int high_bins[3];
          int n;
          high_bins = '{90, 150, 210};
          n = 0;
          for (int k = 0; k < 4; k++) begin
            slot_bins[k] = k == index ? 30 : high_bins[n];
            if (k != index) n++;
          end
          spans = '{3, 3, 3, 3};
          slot_layout(position, hyp, 3, slot_bins, spans, extra, hidden);
          slot_track(position, hyp, 240, 4, 5);
          slot_vote(position, hyp, 3, 240, 2);
          slot_vote(position, hyp, 0, 241, 2);
          slot_vote(position, hyp, 1, 241, 2);
        end

        // the last vote of the stream takes the slot beside it while the best is in slot 3
        4: begin
          if (index == 0) begin
            slot_bins = '{200, 20, 80, 140};
            spans = '{3, 2, 2, 3};
            extra = '{0, 0, 0, 3};
          end else begin
            slot_bins = '{90, 200, 80, 140};
            spans = '{2, 3, 2, 3};
            extra = '{0, 0, 1, 3};
          end
          slot_layout(position, hyp, 2, slot_bins, spans, extra, hidden);
          slot_vote(position, hyp, 4, 201, 2);
          slot_vote(position, hyp, 5, 201, 2);
        end

        // a bin beside one slot, with more or fewer votes, reaches the threshold in layer 5
        default: begin
          int target;
          int other_bins[3];
          int n;
          target = index % 4;
          other_bins = '{20, 70, 140};
          n = 0;
          for (int k = 0; k < 4; k++) begin
            if (k == target) continue;
            slot_bins[k] = other_bins[n];
            hidden[k] = 1;
            n++;
          end
          slot_bins[target] = 220;
          extra[target] = 1;
          slot_layout(position, hyp, 2, slot_bins, spans, extra, hidden);
          slot_vote(position, hyp, 0, 221, index < 4 ? 2 : 1);
          slot_vote(position, hyp, 5, 221, index < 4 ? 2 : 1);
        end
      endcase
    endfunction

    // random votes crowded into a few neighbouring bins, the same in each lane listed
    function void slot_random(int position, int hyps[$], int cluster, int width);
      int counts[6][256];
      foreach (counts[j, b]) counts[j][b] = 0;
      for (int j = 0; j < 6; j++) begin
        int votes;
        votes = $urandom_range(4);
        for (int n = 0; n < votes; n++) begin
          int bin;
          bin = cluster + $urandom_range(width - 1);
          counts[j][bin] += 1 + $urandom_range(1);
        end
      end
      for (int j = 0; j < 6; j++)
        for (int b = 0; b < 256; b++)
          if (counts[j][b] != 0) foreach (hyps[h]) slot_vote(position, hyps[h], j, b, counts[j][b]);
    endfunction

    // slot geometry at an x threshold of 1, with stereo windows of 200 units, bins of 4 units and a
    // stereo threshold of 1
    function void overflow_geometry();
      slot_geometry(1);
      for (int s = 0; s < 6; s++) begin
        target.scale[uv_layer(s)] = 'h100;
        target.win[uv_layer(s)] = 200;
      end
      target.uvthr = 1;
    endfunction

    // A seed with a track of six x layers in bin 128 of one lane and a stereo hit in bin 128 of
    // three stereo layers. An x overflow adds four lone bins to x layer 0 of the track's lane, and a
    // stereo overflow puts five stereo layers in five bins, so that five bins need the four slots.
    function bit [63:0] overflow_seed(int position, int id, bit x_overflow, bit uv_overflow);
      bit [63:0] seed;
      seed_result_t result;
      int hyp;
      int x_bins[4] = '{30, 90, 170, 230};
      int stereo_bins[5] = '{100, 112, 124, 136, 148};
      seed = slot_seed(position, id);
      hyp = id % hypotheses;
      slot_track(position, hyp, 128, 0, 5);
      if (x_overflow) foreach (x_bins[k]) slot_vote(position, hyp, 0, x_bins[k]);

      // place the stereo hits around the x candidate's prediction
      result = htf_model::compute_seed(target, ev_model(0), seed);
      if (!result.x_found) return seed;
      for (int s = 0; s < 6; s++) begin
        longint px;
        px = htf_model::stereo_pred(target, uv_layer(s), result.hyp, result.x_bin, seed);
        if (uv_overflow && s < 5) ev_add(uv_layer(s), px + 4 * (stereo_bins[s] - 128));
        else if (!uv_overflow && s < 3) ev_add(uv_layer(s), px);
      end
      return seed;
    endfunction

    // x windows of 3,300 units (WIN 1,100 either side of hypotheses 100 apart) and bins of 32 units
    function void edge_geometry();
      workload_geometry();
      for (int j = 0; j < 6; j++) begin
        target.dz[x_layer(j)] = 0;
        target.cq[x_layer(j)] = 0;
        target.step[x_layer(j)] = 100;
        target.scale[x_layer(j)] = 'h20;
        target.win[x_layer(j)] = 1100;
      end
    endfunction

    // S3 x windows of 6,554 units (WIN 2,177 either side of hypotheses 200 apart) over 3.2 X-bank regions
    function void wide_geometry();
      target = new();
      for (int j = 0; j < 6; j++) begin
        target.step[x_layer(j)] = 200;
        target.win[x_layer(j)] = 2177;
        target.scale[x_layer(j)] = 'h20;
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
    endfunction

    // Leads below the seed's window in the window's first X-bank region, 8 window hits spread over the
    // window and tails above it in its last region, all in x layer j. Leads and tails are spread evenly
    // between the region edge and the window edge, so they need that many x units there.
    function void lead_layer(bit [63:0] seed, int j, int leads, int tails);
      longint lo;
      longint hi;
      longint first;
      longint last;
      htf_model::x_window(target, x_layer(j), seed, lo, hi);
      first = (lo >> 11) << 11;
      last = ((hi >> 11) << 11) + 2047;
      for (int n = 0; n < leads; n++) ev_add(x_layer(j), first + ((lo - 1 - first) * (n + 1)) / (leads + 1));
      for (int n = 0; n < 8; n++) ev_add(x_layer(j), lo + 10 + ((hi - lo - 20) * n) / 7);
      for (int n = 0; n < tails; n++) ev_add(x_layer(j), hi + 1 + ((last - hi - 1) * (n + 1)) / (tails + 1));
    endfunction

    // A fixed sequence in place of $urandom, so that every simulator builds the same lead seeds.
    int unsigned lead_state;

    function int lead_draw(int range);
      lead_state = lead_state * 1664525 + 1013904223;
      return (lead_state >> 8) % (range + 1);
    endfunction

    // One seed of the lead cases, with lead[j] hits below the window of x layer j and tail[j] above it.
    // The seed adds its six lead counts to leads. A window edge within 8 units of its region's edge
    // gets no leads or tails there.
    function void lead_seed(longint x_ref, int id, int lead[6], int tail[6], ref bit [63:0] seeds[$], ref int leads[$]);
      longint lo;
      longint hi;
      seeds.push_back(make_seed(x_ref, 0, 0, id));
      for (int j = 0; j < 6; j++) begin
        htf_model::x_window(target, x_layer(j), seeds[$], lo, hi);
        if (lo - ((lo >> 11) << 11) < 8) lead[j] = 0;
        if (((hi >> 11) << 11) + 2047 - hi < 8) tail[j] = 0;
        lead_layer(seeds[$], j, lead[j], tail[j]);
        leads.push_back(lead[j]);
      end
    endfunction

    // lead event e: four seeds 14,000 x units apart, each layer with 0 to 6 leads and 0 to 2 tails
    function void lead_event(int e, ref bit [63:0] seeds[$], ref int leads[$]);
      lead_state = 32'h9E3779B9 * (e + 1);
      for (int i = 0; i < 4; i++) begin
        longint x_ref;
        int lead[6];
        int tail[6];
        x_ref = 4000 + 14000 * i + lead_draw(4000);
        for (int j = 0; j < 6; j++) begin
          lead[j] = lead_draw(6);
          tail[j] = lead_draw(2);
        end
        lead_seed(x_ref, (4 * e + i) % 256, lead, tail, seeds, leads);
      end
    endfunction

    // listed lead event e, from LEAD_LIST
    function void lead_list_event(int e, ref bit [63:0] seeds[$], ref int leads[$]);
      for (int i = 0; i < 4; i++) begin
        int lead[6];
        int tail[6];
        for (int j = 0; j < 6; j++) begin
          lead[j] = (LEAD_LIST[4 * e + i][1] >> (20 - 4 * j)) & 15;
          tail[j] = (LEAD_LIST[4 * e + i][2] >> (20 - 4 * j)) & 15;
        end
        lead_seed(LEAD_LIST[4 * e + i][0], (4 * e + i) % 256, lead, tail, seeds, leads);
      end
    endfunction

    // A layout of 48 window hits over the six x layers, 1 to 16 a layer, drawn from eight a layer.
    function void bound_draw_counts(output int counts[6]);
      counts = '{8, 8, 8, 8, 8, 8};
      for (int move = 0; move < 60; move++) begin
        int from;
        int to;
        from = lead_draw(5);
        to = lead_draw(5);
        if (counts[from] > 1 && counts[to] < 16) begin
          counts[from]--;
          counts[to]++;
        end
      end
    endfunction

    // Bound event e of skew s (drawn layouts when s is negative): two or three seeds 20,000 x units
    // apart. In every x layer with window hits the first window hit lands on an address divisible by
    // 4, after 8 to 11 hits below the window in its first region, so the sampled start is the sample
    // 4 addresses lower and exactly 4 hits below the window are read. The window hits sit 1/47 of the
    // window apart from its low edge, or in about one seed of three spread over the whole window, and
    // 1 to 8 hits follow each window. Each seed adds its window counts, the hits read below each
    // window and the hits above it to shapes.
    //
    // With top set the window hits are instead spread evenly over the part of the window in the
    // 2,048-unit region of its upper edge, where the stream reads ahead of its next word. Such a seed
    // keeps its upper edge 100 units or more above a multiple of 2,048, so that its 48 hits fit there.
    //
    // An empty window reads the 4 hits from the last sample below it to the next sample, so 1 to 4 of
    // them are placed just below the window and the rest just above it, and 1 to 4 more hits above it
    // follow past the sampled end. The seeds of such a layout keep their window's upper edge 40 units
    // or more below a multiple of 2,048, so that the hits above it stay in its last region and are read.
    function void bound_event(int s, int e, bit top, ref bit [63:0] seeds[$], ref int shapes[$]);
      int seed_count;
      int counts[3][6];
      int below[3][6];
      int tails[3][6];
      bit spread[3];
      bit empty;
      longint lo[3][6];
      longint hi[3][6];
      int address;
      lead_state = 32'h2545F491 * (e + 1) + 32'h1000193 * (s + 2);
      empty = 0;
      for (int j = 0; j < 6; j++) if (s >= 0 && BOUND_SKEW[s][j] == 0) empty = 1;
      seed_count = 2 + lead_draw(1);
      for (int i = 0; i < seed_count; i++) begin
        longint x_ref;
        x_ref = 4000 + 20000 * i + lead_draw(4000);
        htf_model::x_window(target, x_layer(0), make_seed(x_ref, 0, 0, 0), lo[i][0], hi[i][0]);
        if (lo[i][0] - ((lo[i][0] >> 11) << 11) < 40) x_ref += 64;
        else if (empty && ((hi[i][0] >> 11) << 11) + 2047 - hi[i][0] < 40) x_ref -= 64;
        htf_model::x_window(target, x_layer(0), make_seed(x_ref, 0, 0, 0), lo[i][0], hi[i][0]);
        if (top && hi[i][0] - ((hi[i][0] >> 11) << 11) < 100) x_ref -= 160;
        seeds.push_back(make_seed(x_ref, 0, 0, (3 * e + i) % 256));
        if (s >= 0) begin
          for (int j = 0; j < 6; j++) counts[i][j] = BOUND_SKEW[s][j];
        end else begin
          int drawn[6];
          bound_draw_counts(drawn);
          for (int j = 0; j < 6; j++) counts[i][j] = drawn[j];
        end
        spread[i] = lead_draw(2) == 0;
        for (int j = 0; j < 6; j++) begin
          tails[i][j] = 1 + lead_draw(7);
          below[i][j] = 4;
          if (counts[i][j] == 0) begin
            below[i][j] = 1 + lead_draw(3);
            tails[i][j] = 5 - below[i][j] + lead_draw(3);
          end
          htf_model::x_window(target, x_layer(j), seeds[i], lo[i][j], hi[i][j]);
        end
        for (int j = 0; j < 6; j++) shapes.push_back(counts[i][j]);
        for (int j = 0; j < 6; j++) shapes.push_back(below[i][j]);
        for (int j = 0; j < 6; j++) shapes.push_back(tails[i][j]);
      end

      // place the hits in bank order, layer by layer and seed by seed
      address = 0;
      for (int j = 0; j < 6; j++)
        for (int i = 0; i < seed_count; i++) begin
          int leads;
          longint span;
          longint edge_region;
          int last;
          leads = 8 + (below[i][j] - address % 4 + 4) % 4;
          span = hi[i][j] - lo[i][j] - 20;
          edge_region = (hi[i][j] >> 11) << 11;
          last = counts[i][j] > 1 ? counts[i][j] - 1 : 1;
          for (int n = 0; n < leads; n++) ev_add(x_layer(j), lo[i][j] - 3 * (leads - n));
          for (int n = 0; n < counts[i][j]; n++)
            if (top) ev_add(x_layer(j), edge_region + ((hi[i][j] - 10 - edge_region) * n) / last);
            else ev_add(x_layer(j), lo[i][j] + 10 + (spread[i] ? (span * n) / last : (span * n) / 47));
          for (int n = 0; n < tails[i][j]; n++) ev_add(x_layer(j), hi[i][j] + 1 + 3 * n);
          address += leads + counts[i][j] + tails[i][j];
        end
    endfunction

    function void ev_put(int layer, longint x);
      if (!ev_has(layer, int'(x))) ev_add(layer, x);
    endfunction

    function bit ev_near(int layer, longint x, int distance);
      foreach (hits[i])
        if ((hits[i] >> 16) == layer && longint'(hits[i] & 'hFFFF) - x <= distance && x - longint'(hits[i] & 'hFFFF) <= distance)
          return 1;
      return 0;
    endfunction

    // X-bank address of an x hit, -1 when the event has none
    function int x_address(int layer, int x);
      bit [31:0] words[$];
      int address;
      ev_words(words);
      address = 0;
      foreach (words[i]) begin
        if (!is_x_layer(words[i][19:16])) continue;
        if (words[i][19:16] == layer && words[i][15:0] == x) return address;
        address++;
      end
      return -1;
    endfunction

    // X-bank addresses of a seed's window hits in x layer j, or of its whole read range
    function void seed_addresses(bit [63:0] seed, int j, bit window_only, ref int addresses[$]);
      htf_event ev;
      int unsigned reads[$];
      longint lo;
      longint hi;
      addresses.delete();
      ev = ev_model(0);
      htf_model::x_window(target, x_layer(j), seed, lo, hi);
      ev.read_range(x_layer(j), lo, hi, reads);
      foreach (reads[i])
        if (!window_only || (reads[i] >= lo && reads[i] <= hi)) addresses.push_back(x_address(x_layer(j), reads[i]));
    endfunction

    // fill a seed's layer up to 8 window hits, spacing apart, offset by layer and kept out of [skip_low, skip_high]
    function void fill_window(bit [63:0] seed, int j, int spacing, longint skip_low = 1, longint skip_high = 0);
      longint lo;
      longint hi;
      int count;
      htf_model::x_window(target, x_layer(j), seed, lo, hi);
      if (hi > 65535) hi = 65535;
      count = 0;
      foreach (hits[i])
        if ((hits[i] >> 16) == x_layer(j) && (hits[i] & 'hFFFF) >= lo && (hits[i] & 'hFFFF) <= hi) count++;
      for (longint x = lo + 20 + 23 * j; x <= hi - 20 && count < 8; x += spacing) begin
        if ((x >= skip_low && x <= skip_high) || ev_near(x_layer(j), x, 40)) continue;
        ev_add(x_layer(j), x);
        count++;
      end
    endfunction

    // Hits at boundary - 1 and boundary in every x layer, at edge_x - 1, edge_x and edge_x + 1 in x
    // layers 3 to 5, and one unit inside the window edge (inward is +1 for a low edge) in x layers
    // 0 to 2. At most 13 window hits share a bin, so their votes stay below saturation.
    function void edge_cluster(int boundary, int edge_x, int inward);
      for (int j = 0; j < 6; j++) begin
        ev_put(x_layer(j), boundary - 1);
        ev_put(x_layer(j), boundary);
        if (j >= 3) ev_put(x_layer(j), edge_x + j - 4);
        else ev_put(x_layer(j), edge_x + inward);
      end
    endfunction

    // change area a reads regions 4a+1 and 4a+2, with its window from 600 to 3,900 units into them
    function bit [63:0] change_seed(int area, int id);
      return make_seed(2048 * (4 * area + 1) + 1700, 0, 0, id);
    endfunction

    // Leads below the window in the read range's first region, up to 8 window hits, a tail above the
    // window in its last region and a hit above the range. The first two window hits share a bin in
    // every lane, so the peak counts the words at each layer's start.
    function void change_layer(int area, int j, int lead, int count, int tail, bit above);
      int start;
      int lo;
      int hi;
      int window_x[8];
      start = 2048 * (4 * area + 1);
      lo = start + 600;
      hi = start + 3900;
      window_x = '{lo + 10, lo + 11, lo + 400 + 37 * j, lo + 900 + 37 * j, lo + 1400 + 37 * j,
                   lo + 1900 + 37 * j, lo + 2400 + 37 * j, hi - 20 - 3 * j};
      for (int i = 0; i < lead; i++) ev_add(x_layer(j), start + 100 + 120 * i);
      for (int i = 0; i < count && i < 8; i++) ev_add(x_layer(j), window_x[i]);
      for (int i = 0; i < tail; i++) ev_add(x_layer(j), hi + 1 + 60 * i);
      if (above) ev_add(x_layer(j), start + 4096 + 300 + 10 * j);
    endfunction

    // Change areas 1 to 4 for seeds 0 to 3. A hit below a layer's read range is added where needed, in
    // address order, so that the layer's first window hit lands on an odd address exactly when first_odd.
    function void change_areas(int lead[4][6], int count[4][6], int tail[4][6], bit above[4][6], bit first_odd[4][6]);
      for (int s = 0; s < 4; s++)
        for (int j = 0; j < 6; j++) change_layer(s + 1, j, lead[s][j], count[s][j], tail[s][j], above[s][j]);
      for (int j = 0; j < 6; j++)
        for (int s = 0; s < 4; s++) begin
          int start;
          int x_first;
          int address;
          start = 2048 * (4 * s + 5);
          x_first = lead[s][j] > 0 ? start + 100 : count[s][j] > 0 ? start + 610 : -1;
          if (x_first < 0) continue;
          address = x_address(x_layer(j), x_first);
          if (address % 2 != (first_odd[s][j] + lead[s][j]) % 2) ev_add(x_layer(j), start - 2048 + 500 + j);
        end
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
