// Naivasha-HTF reference model

`timescale 1ns/1ps

package htf_model_pkg;

  localparam int BANK_WORDS = 512;
  localparam int STEREO_READS = 24;

  // Lanes a partition, hypotheses and BIST macros of the build under test. The testbench sets
  // them from its LANES parameter before anything else runs.
  int lane_count = 3;
  int hypotheses = 12;
  int macros = 16;

  function automatic void set_lanes(int count);
    lane_count = count;
    hypotheses = 4 * count;
    macros = 4 + hypotheses;
  endfunction

  // register addresses
  localparam int A_ID = 'h000;
  localparam int A_CTRL = 'h004;
  localparam int A_STATUS = 'h008;
  localparam int A_THRESH = 'h00C;
  localparam int A_BIST_CTRL = 'h010;
  localparam int A_BIST_STATUS = 'h014;
  localparam int A_BIST_CYCLES = 'h018;
  localparam int A_BIST_RESULT = 'h020;
  localparam int A_CNT_CTRL = 'h060;
  localparam int A_CNT_SEEDS = 'h064;
  localparam int A_CNT_RECORDS = 'h068;
  localparam int A_CNT_STREAM = 'h06C;
  localparam int A_CNT_READS = 'h070;
  localparam int A_CNT_WINDOW = 'h074;
  localparam int A_LANE_HITS = 'h080;
  localparam int A_GEOM = 'h100;
  localparam int ID_VALUE = 'h48544631;

  typedef enum int {G_DZ = 0, G_CQ = 1, G_STEP = 2, G_SCALE = 3, G_WIN = 4, G_DZB = 5} geom_field_t;

  typedef struct {
    bit [63:0] rec;
    int seed_id;
    int event_number;
    longint accepted;
    int x_reads;
    int x_window;
    int x_words;
    int uv_reads;
    int uv_window;
    bit x_found;
    int hyp;
    int x_bin;
    bit uv_found;
  } seed_result_t;

  typedef struct {
    int bin;
    int votes;
    int layers;
    bit used;
  } slot_t;

  function automatic int x_layer(int j);
    case (j)
      0: return 0;
      1: return 3;
      2: return 4;
      3: return 7;
      4: return 8;
      default: return 11;
    endcase
  endfunction

  function automatic int uv_layer(int s);
    case (s)
      0: return 1;
      1: return 2;
      2: return 5;
      3: return 6;
      4: return 9;
      default: return 10;
    endcase
  endfunction

  function automatic bit is_x_layer(int layer);
    return layer == 0 || layer == 3 || layer == 4 || layer == 7 || layer == 8 || layer == 11;
  endfunction

  function automatic longint clamp(longint value, int bits);
    longint top;
    longint bottom;
    top = (longint'(1) <<< (bits - 1)) - 1;
    bottom = -(longint'(1) <<< (bits - 1));
    if (value > top) return top;
    if (value < bottom) return bottom;
    return value;
  endfunction

  function automatic int popcount6(int mask);
    int count;
    count = 0;
    for (int i = 0; i < 6; i++) count += (mask >> i) & 1;
    return count;
  endfunction

  function automatic longint sext16(int value);
    return longint'($signed(value[15:0]));
  endfunction

  // a ranks above b: layer count, then votes, then the lower index
  function automatic bit ranks_above(int layers_a, int votes_a, int index_a, int layers_b, int votes_b, int index_b);
    if (layers_a != layers_b) return layers_a > layers_b;
    if (votes_a != votes_b) return votes_a > votes_b;
    return index_a < index_b;
  endfunction

  // one histogram with its candidate slots
  class htf_histogram;
    int votes[256];
    int mask[256];
    slot_t slots[4];
    bit overflow;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (votes[i]) begin
        votes[i] = 0;
        mask[i] = 0;
      end
      foreach (slots[i]) slots[i].used = 0;
      overflow = 0;
    endfunction

    function void vote(int bin, int layer_bit, int threshold);
      int layers;
      int holder;
      int adjacent[$];
      bit beats_all;
      if (votes[bin] < 15) votes[bin]++;
      mask[bin] |= 1 << layer_bit;
      layers = popcount6(mask[bin]);
      if (layers < threshold) return;

      // update the slot that holds the bin
      holder = -1;
      foreach (slots[i]) if (slots[i].used && slots[i].bin == bin) holder = i;
      if (holder >= 0) begin
        slots[holder].votes = votes[bin];
        slots[holder].layers = layers;
        return;
      end

      foreach (slots[i]) if (slots[i].used && (slots[i].bin == bin - 1 || slots[i].bin == bin + 1)) adjacent.push_back(i);

      // no neighbour in a slot
      if (adjacent.size() == 0) begin
        int free_slot;
        int lowest;
        free_slot = -1;
        for (int i = 3; i >= 0; i--) if (!slots[i].used) free_slot = i;
        if (free_slot >= 0) begin
          slots[free_slot] = '{bin: bin, votes: votes[bin], layers: layers, used: 1};
          return;
        end
        overflow = 1;
        lowest = 0;
        for (int i = 1; i < 4; i++)
          if (ranks_above(slots[lowest].layers, slots[lowest].votes, slots[lowest].bin,
                          slots[i].layers, slots[i].votes, slots[i].bin))
            lowest = i;
        if (ranks_above(layers, votes[bin], bin, slots[lowest].layers, slots[lowest].votes, slots[lowest].bin))
          slots[lowest] = '{bin: bin, votes: votes[bin], layers: layers, used: 1};
        return;
      end

      // neighbours in slots
      beats_all = 1;
      foreach (adjacent[i]) if (votes[bin] <= slots[adjacent[i]].votes) beats_all = 0;
      if (beats_all) begin
        int first;
        first = adjacent[0];
        foreach (adjacent[i]) if (adjacent[i] < first) first = adjacent[i];
        foreach (adjacent[i]) slots[adjacent[i]].used = 0;
        slots[first] = '{bin: bin, votes: votes[bin], layers: layers, used: 1};
      end else begin
        foreach (adjacent[i]) if (slots[adjacent[i]].votes <= votes[bin]) slots[adjacent[i]].used = 0;
      end
    endfunction

    function int neighbour_votes(int bin);
      if (bin < 0 || bin > 255) return 0;
      return votes[bin];
    endfunction

    // best-ranked peak, -1 when none
    function int best_peak();
      int best;
      best = -1;
      foreach (slots[i]) begin
        if (!slots[i].used) continue;
        if (slots[i].votes <= neighbour_votes(slots[i].bin - 1)) continue;
        if (slots[i].votes <= neighbour_votes(slots[i].bin + 1)) continue;
        if (best < 0) best = i;
        else if (ranks_above(slots[i].layers, slots[i].votes, slots[i].bin,
                             slots[best].layers, slots[best].votes, slots[best].bin))
          best = i;
      end
      return best;
    endfunction
  endclass

  // configuration registers
  class htf_config;
    int dz[12];
    int cq[12];
    int step[12];
    int scale[12];
    int win[12];
    int dzb[12];
    int xthr;
    int uvthr;

    function new();
      reset();
    endfunction

    function void reset();
      for (int l = 0; l < 12; l++) begin
        dz[l] = 0;
        cq[l] = 0;
        step[l] = 0;
        scale[l] = 'h400;
        win[l] = 0;
        dzb[l] = 0;
      end
      xthr = 4;
      uvthr = 3;
    endfunction

    function htf_config copy();
      htf_config other;
      other = new();
      other.dz = dz;
      other.cq = cq;
      other.step = step;
      other.scale = scale;
      other.win = win;
      other.dzb = dzb;
      other.xthr = xthr;
      other.uvthr = uvthr;
      return other;
    endfunction

    // raw register value of a geometry field
    function int geom_value(int layer, int field);
      case (field)
        G_DZ: return dz[layer] & 'hFFFF;
        G_CQ: return cq[layer] & 'hFFFF;
        G_STEP: return step[layer] & 'hFFFF;
        G_SCALE: return scale[layer] & 'hFFF;
        G_WIN: return win[layer] & 'hFFFF;
        default: return dzb[layer] & 'hFFFF;
      endcase
    endfunction

    function void set_geom(int layer, int field, int data);
      case (field)
        G_DZ: dz[layer] = int'(sext16(data));
        G_CQ: cq[layer] = int'(sext16(data));
        G_STEP: step[layer] = int'(sext16(data));
        G_SCALE: scale[layer] = data & 'hFFF;
        G_WIN: win[layer] = data & 'hFFFF;
        default: dzb[layer] = int'(sext16(data));
      endcase
    endfunction
  endclass

  // one loaded event: both banks in address order
  class htf_event;
    int unsigned xbank[$];
    int unsigned uvbank[$];
    bit full;
    int number;
    bit have_last;
    int last_layer;
    int last_x;

    function new();
      full = 0;
      number = 0;
      have_last = 0;
    endfunction

    // hits of one layer's read range, in address order: every hit of the
    // 4,096-unit regions from lo to hi, and in the X bank only those from the
    // sampled start to the sampled end, which come from the hits at every
    // fourth address
    function void read_range(int layer, longint lo, longint hi, ref int unsigned reads[$]);
      int bank_layer;
      int first_region;
      int last_region;
      longint low;
      longint high;
      int layer_first;
      int layer_end;
      int sample_first;
      int sample_end;
      reads.delete();
      if (hi < 0 || lo > 65535) return;
      low = lo < 0 ? 0 : lo;
      high = hi > 65535 ? 65535 : hi;
      first_region = int'(low >> 12);
      last_region = int'(high >> 12);
      if (is_x_layer(layer)) begin
        layer_first = xbank.size();
        layer_end = xbank.size();
        foreach (xbank[i]) begin
          bank_layer = (xbank[i] >> 16) & 'hF;
          if (bank_layer == layer && layer_first == xbank.size()) layer_first = i;
          if (bank_layer > layer && layer_end == xbank.size()) layer_end = i;
        end
        sample_first = layer_first;
        sample_end = layer_end;
        for (int a = 0; a < xbank.size(); a += 4) begin
          if (a < layer_first || a >= layer_end) continue;
          if ((xbank[a] & 'hFFFF) < low) sample_first = a;
          if ((xbank[a] & 'hFFFF) > high && sample_end == layer_end) sample_end = a;
        end
        foreach (xbank[i]) begin
          bank_layer = (xbank[i] >> 16) & 'hF;
          if (bank_layer == layer && ((xbank[i] & 'hFFFF) >> 12) >= first_region && ((xbank[i] & 'hFFFF) >> 12) <= last_region &&
              i >= sample_first && i < sample_end)
            reads.push_back(xbank[i] & 'hFFFF);
        end
      end else begin
        foreach (uvbank[i]) begin
          bank_layer = (uvbank[i] >> 16) & 'hF;
          if (bank_layer == layer && ((uvbank[i] & 'hFFFF) >> 12) >= first_region && ((uvbank[i] & 'hFFFF) >> 12) <= last_region)
            reads.push_back(uvbank[i] & 'hFFFF);
        end
      end
    endfunction
  endclass

  // the core as seen at its ports and registers
  class htf_model;
    htf_config cfg;
    bit run;

    // status and counters
    bit st_order;
    bit st_bank_full;
    bit st_mismatch;
    bit st_x_overflow;
    bit st_uv_overflow;
    longint cnt_seeds;
    // CNT_STREAM and CNT_READS follow the read schedule, so the model keeps
    // only their least value, one read for each bank word of window hits.
    longint cnt_stream;
    longint cnt_reads;
    longint cnt_window;
    longint lane_hits[];

    // loading and loaded events
    htf_event loading;
    htf_event loaded[$];
    int seeds_in_event;

    // words taken by the core, not yet interpreted
    bit [31:0] hit_pending[$];
    bit [63:0] seed_pending[$];

    // resynchronization after a core reset or a BIST run
    bit resync;
    bit hit_first_seen;
    bit seed_first_seen;
    int hit_first_number;
    int seed_first_number;
    bit hit_synced;
    bit seed_synced;

    // expected records, oldest first
    seed_result_t expected[$];
    longint now;
    int errors;
    bit verbose;

    function new();
      cfg = new();
      errors = 0;
      verbose = 0;
      now = 0;
      core_reset();
    endfunction

    function void fail(string message);
      errors++;
      $display("[%0t] MODEL ERROR %s", $time, message);
    endfunction

    function void clear_counters();
      cnt_seeds = 0;
      cnt_stream = 0;
      cnt_reads = 0;
      cnt_window = 0;
      lane_hits = new[hypotheses];
      foreach (lane_hits[k]) lane_hits[k] = 0;
    endfunction

    function void start_resync();
      resync = 1;
      hit_first_seen = 0;
      seed_first_seen = 0;
      hit_synced = 0;
      seed_synced = 0;
      loading = new();
      loaded.delete();
      seeds_in_event = 0;
    endfunction

    // rst_n: the whole clk domain and every record in flight
    function void core_reset();
      cfg.reset();
      run = 0;
      st_order = 0;
      st_bank_full = 0;
      st_mismatch = 0;
      st_x_overflow = 0;
      st_uv_overflow = 0;
      clear_counters();
      hit_pending.delete();
      seed_pending.delete();
      expected.delete();
      start_resync();
    endfunction

    // BIST run: records of accepted seeds stay, the buses resynchronize
    function void bist_run();
      if (hit_pending.size() != 0 || seed_pending.size() != 0) process();
      start_resync();
    endfunction

    // register writes, 1 when refused
    function bit reg_write(int addr, int data);
      if (addr == A_CTRL) begin
        run = data[0];
        return 0;
      end
      if (addr == A_STATUS) begin
        if (data[0]) st_order = 0;
        if (data[1]) st_bank_full = 0;
        if (data[2]) st_mismatch = 0;
        if (data[5]) st_x_overflow = 0;
        if (data[6]) st_uv_overflow = 0;
        return 0;
      end
      if (addr == A_BIST_CTRL) return 0;
      if (addr == A_CNT_CTRL) begin
        if (data[0]) clear_counters();
        return 0;
      end
      if (addr == A_THRESH) begin
        if (run) return 1;
        cfg.xthr = data & 7;
        cfg.uvthr = (data >> 4) & 7;
        return 0;
      end
      if (geom_address(addr)) begin
        if (run) return 1;
        cfg.set_geom((addr - A_GEOM) >> 5, ((addr - A_GEOM) & 'h1F) >> 2, data);
        return 0;
      end
      return 1;
    endfunction

    function bit geom_address(int addr);
      if (addr < A_GEOM || addr >= A_GEOM + 12 * 'h20) return 0;
      if ((addr & 3) != 0) return 0;
      return ((addr - A_GEOM) & 'h1F) <= 'h14;
    endfunction

    // listed addresses
    function bit listed(int addr);
      if ((addr & 3) != 0) return 0;
      if (addr <= A_BIST_CYCLES) return 1;
      if (addr >= A_BIST_RESULT && addr < A_BIST_RESULT + 4 * macros) return 1;
      if (addr >= A_CNT_CTRL && addr <= A_CNT_WINDOW) return 1;
      if (addr >= A_LANE_HITS && addr < A_LANE_HITS + 4 * hypotheses) return 1;
      return geom_address(addr);
    endfunction

    function bit read_only(int addr);
      if (addr == A_ID || addr == A_BIST_STATUS || addr == A_BIST_CYCLES) return 1;
      if (addr >= A_BIST_RESULT && addr < A_BIST_RESULT + 4 * macros) return 1;
      if (addr >= A_CNT_SEEDS && addr <= A_CNT_WINDOW) return 1;
      if (addr >= A_LANE_HITS && addr < A_LANE_HITS + 4 * hypotheses) return 1;
      return 0;
    endfunction

    // expected read value of a register that the model holds; known = 0 elsewhere
    function int reg_expect(int addr, output bit known, output int mask);
      known = 1;
      mask = 'hFFFFFFFF;
      if (addr == A_ID) return ID_VALUE;
      if (addr == A_CTRL) return int'(run);
      if (addr == A_STATUS) begin
        mask = 'hFFFFFFE7;
        return {st_uv_overflow, st_x_overflow, 2'b00, st_mismatch, st_bank_full, st_order};
      end
      if (addr == A_THRESH) return (cfg.uvthr << 4) | cfg.xthr;
      if (addr == A_CNT_SEEDS) return int'(cnt_seeds);
      if (addr == A_CNT_STREAM || addr == A_CNT_READS) begin
        known = 0;
        return 0;
      end
      if (addr == A_CNT_WINDOW) return int'(cnt_window);
      if (addr >= A_LANE_HITS && addr < A_LANE_HITS + 4 * hypotheses) return int'(lane_hits[(addr - A_LANE_HITS) >> 2]);
      if (geom_address(addr)) begin
        int layer;
        int field;
        layer = (addr - A_GEOM) >> 5;
        field = ((addr - A_GEOM) & 'h1F) >> 2;
        if (field == G_DZB && is_x_layer(layer)) begin
          known = 0;
          return 0;
        end
        return cfg.geom_value(layer, field);
      end
      known = 0;
      return 0;
    endfunction

    // a record taken on the output bus
    function void record_out(bit [63:0] rec);
      if (rec[3]) st_x_overflow = 1;
      if (rec[4]) st_uv_overflow = 1;
    endfunction

    // a word taken on hits-in
    function void hit_word(bit [31:0] word);
      hit_pending.push_back(word);
      process();
    endfunction

    // a word taken on seeds-in
    function void seed_word(bit [63:0] word);
      seed_pending.push_back(word);
      process();
    endfunction

    function bit resync_step();
      bit [31:0] hw;
      bit [63:0] sw;
      int target;
      int ahead;
      while (!hit_first_seen && hit_pending.size() != 0) begin
        hw = hit_pending.pop_front();
        if (hw[31]) begin
          hit_first_seen = 1;
          hit_first_number = hw[7:0];
        end
      end
      while (!seed_first_seen && seed_pending.size() != 0) begin
        sw = seed_pending.pop_front();
        if (sw[63]) begin
          seed_first_seen = 1;
          seed_first_number = sw[7:0];
        end
      end
      if (!hit_first_seen || !seed_first_seen) return 0;

      // the bus that is behind drops on to the other's number
      ahead = (hit_first_number - seed_first_number) & 255;
      if (ahead == 0) begin
        hit_synced = 1;
        seed_synced = 1;
      end else if (ahead < 128) begin
        hit_synced = 1;
        target = hit_first_number;
        while (!seed_synced && seed_pending.size() != 0) begin
          sw = seed_pending.pop_front();
          if (sw[63] && sw[7:0] == target) seed_synced = 1;
        end
      end else begin
        seed_synced = 1;
        target = seed_first_number;
        while (!hit_synced && hit_pending.size() != 0) begin
          hw = hit_pending.pop_front();
          if (hw[31] && hw[7:0] == target) hit_synced = 1;
        end
      end
      if (hit_synced && seed_synced) begin
        resync = 0;
        loading = new();
        return 1;
      end
      return 0;
    endfunction

    function void process();
      bit progress;
      if (resync && !resync_step()) return;
      do begin
        progress = 0;
        while (hit_pending.size() != 0) begin
          load_hit(hit_pending.pop_front());
          progress = 1;
        end
        while (seed_pending.size() != 0 && loaded.size() != 0) begin
          take_seed(seed_pending.pop_front());
          progress = 1;
        end
      end while (progress);
      if (seed_pending.size() != 0) begin
        fail($sformatf("seed word %h taken before its event's hits were loaded", seed_pending[0]));
        seed_pending.delete();
      end
    endfunction

    function void load_hit(bit [31:0] word);
      int layer;
      int x;
      if (word[31]) begin
        loading.number = word[7:0];
        loaded.push_back(loading);
        loading = new();
        return;
      end
      layer = word[19:16];
      x = word[15:0];
      if (layer > 11 || (loading.have_last && (layer < loading.last_layer ||
                         (layer == loading.last_layer && x < loading.last_x)))) begin
        st_order = 1;
        return;
      end
      loading.have_last = 1;
      loading.last_layer = layer;
      loading.last_x = x;
      if (is_x_layer(layer)) begin
        if (loading.xbank.size() >= BANK_WORDS) begin
          loading.full = 1;
          st_bank_full = 1;
        end else loading.xbank.push_back(word[19:0]);
      end else begin
        if (loading.uvbank.size() >= BANK_WORDS) begin
          loading.full = 1;
          st_bank_full = 1;
        end else loading.uvbank.push_back(word[19:0]);
      end
    endfunction

    function void take_seed(bit [63:0] word);
      seed_result_t result;
      if (word[63]) begin
        if (word[7:0] != loaded[0].number) st_mismatch = 1;
        void'(loaded.pop_front());
        seeds_in_event = 0;
        return;
      end
      result = compute_seed(cfg, loaded[0], word);
      result.accepted = now;
      seeds_in_event++;
      cnt_seeds++;
      cnt_reads += result.x_words;
      cnt_stream += result.x_words;
      cnt_window += result.x_window;
      foreach (lane_hits[k]) lane_hits[k] += result.x_window;
      expected.push_back(result);
      if (verbose)
        $display("[%0t] model: seed %0d of event %0d, %0d reads, %0d window hits, record %h",
                 $time, result.seed_id, result.event_number, result.x_reads, result.x_window, result.rec);
    endfunction

    // base prediction of layer L
    static function longint base_of(htf_config c, int layer, bit [63:0] seed);
      longint x_ref;
      longint slope;
      longint curv;
      longint product_slope;
      longint product_curv;
      x_ref = longint'(seed[15:0]);
      slope = longint'($signed(seed[31:16]));
      curv = longint'($signed(seed[47:32]));
      product_slope = longint'(int'(slope * c.dz[layer]));
      product_curv = longint'(int'(curv * c.cq[layer]));
      return clamp(x_ref + (product_slope >>> 10) + (product_curv >>> 10), 20);
    endfunction

    static function void x_window(htf_config c, int layer, bit [63:0] seed, output longint lo, output longint hi);
      longint base;
      longint spread;
      base = base_of(c, layer, seed);
      spread = longint'(hypotheses - 1) * c.step[layer];
      lo = base + (spread < 0 ? spread : 0) - c.win[layer];
      hi = base + (spread > 0 ? spread : 0) + c.win[layer];
    endfunction

    static function int slope_bin(longint x, longint pred, int scale);
      longint residual;
      residual = clamp(x - pred, 16);
      return int'(((residual * scale) >>> 10) + 128);
    endfunction

    static function longint lane_pred(htf_config c, int layer, int hyp, bit [63:0] seed);
      return clamp(base_of(c, layer, seed) + longint'(hyp) * c.step[layer], 20);
    endfunction

    static function longint stereo_pred(htf_config c, int layer, int hyp, int bin, bit [63:0] seed);
      return clamp(base_of(c, layer, seed) + longint'(hyp) * c.step[layer] +
                   ((longint'(bin - 128) * c.dzb[layer]) >>> 8), 20);
    endfunction

    // the record of one seed
    static function seed_result_t compute_seed(htf_config c, htf_event ev, bit [63:0] seed);
      seed_result_t result;
      htf_histogram lanes[];
      htf_histogram stereo;
      int unsigned reads[$];
      longint lo;
      longint hi;
      longint pred;
      int bin;
      int peak;
      int best_hyp;
      int best_slot;
      int best_layers;
      int best_votes;
      bit x_overflow;
      bit uv_overflow;
      bit uv_trunc;
      int uv_bin;
      int uv_layers;
      int uv_votes;
      int stereo_count;
      int layer_window;
      int range_length[6];
      int order[6];

      result = '{default: 0};
      result.seed_id = seed[55:48];
      result.event_number = ev.number;
      lanes = new[hypotheses];
      foreach (lanes[k]) lanes[k] = new();

      // X stream order: the longest read range first, the lower x layer
      // first among equal ones
      for (int j = 0; j < 6; j++) begin
        x_window(c, x_layer(j), seed, lo, hi);
        ev.read_range(x_layer(j), lo, hi, reads);
        range_length[j] = reads.size();
      end
      for (int j = 0; j < 6; j++) begin
        int rank;
        rank = 0;
        for (int i = 0; i < 6; i++)
          if (i != j && (i == 0 || (j != 0 && (range_length[i] > range_length[j] || (range_length[i] == range_length[j] && i < j))))) rank++;
        order[rank] = j;
      end

      // X stream
      for (int p = 0; p < 6; p++) begin
        int layer;
        int j;
        j = order[p];
        layer = x_layer(j);
        x_window(c, layer, seed, lo, hi);
        ev.read_range(layer, lo, hi, reads);
        layer_window = 0;
        foreach (reads[i]) begin
          bit window_hit;
          window_hit = longint'(reads[i]) >= lo && longint'(reads[i]) <= hi;
          result.x_reads++;
          if (window_hit) layer_window++;
          if (window_hit) result.x_window++;
          if (!window_hit) continue;
          for (int k = 0; k < hypotheses; k++) begin
            pred = lane_pred(c, layer, k, seed);
            bin = slope_bin(reads[i], pred, c.scale[layer]);
            if (bin >= 0 && bin <= 255) lanes[k].vote(bin, j, c.xthr);
          end
        end
        result.x_words += (layer_window + 1) / 2;
      end

      // lane peaks and the merge
      best_hyp = -1;
      x_overflow = 0;
      for (int k = 0; k < hypotheses; k++) begin
        x_overflow |= lanes[k].overflow;
        peak = lanes[k].best_peak();
        if (peak < 0) continue;
        if (best_hyp < 0 || ranks_above(lanes[k].slots[peak].layers, lanes[k].slots[peak].votes, k,
                                         best_layers, best_votes, best_hyp)) begin
          best_hyp = k;
          best_slot = peak;
          best_layers = lanes[k].slots[peak].layers;
          best_votes = lanes[k].slots[peak].votes;
        end
      end

      result.rec[3] = x_overflow;
      result.rec[6] = ev.full;
      result.rec[15:8] = seed[55:48];
      result.rec[23:16] = ev.number[7:0];
      if (best_hyp < 0) return result;

      result.x_found = 1;
      result.hyp = best_hyp;
      result.x_bin = lanes[best_hyp].slots[best_slot].bin;
      result.rec[1] = 1;
      result.rec[27:24] = best_hyp;
      result.rec[35:28] = result.x_bin;
      result.rec[38:36] = best_layers;
      result.rec[42:39] = best_votes;

      // stereo pass
      stereo = new();
      stereo_count = 0;
      uv_trunc = 0;
      for (int s = 0; s < 6; s++) begin
        int layer;
        longint px;
        layer = uv_layer(s);
        px = stereo_pred(c, layer, best_hyp, result.x_bin, seed);
        lo = px - c.win[layer];
        hi = px + c.win[layer];
        ev.read_range(layer, lo, hi, reads);
        foreach (reads[i]) begin
          if (stereo_count == STEREO_READS) begin
            uv_trunc = 1;
            break;
          end
          stereo_count++;
          if (longint'(reads[i]) < lo || longint'(reads[i]) > hi) continue;
          result.uv_window++;
          bin = slope_bin(reads[i], px, c.scale[layer]);
          if (bin >= 0 && bin <= 255) stereo.vote(bin, s, c.uvthr);
        end
      end
      result.uv_reads = stereo_count;
      result.rec[4] = stereo.overflow;
      result.rec[5] = uv_trunc;
      peak = stereo.best_peak();
      if (peak < 0) return result;
      result.uv_found = 1;
      result.rec[0] = 1;
      result.rec[2] = 1;
      result.rec[50:43] = stereo.slots[peak].bin;
      result.rec[53:51] = stereo.slots[peak].layers;
      result.rec[57:54] = stereo.slots[peak].votes;
      return result;
    endfunction

    // BIST_RESULT_m expected after a run with at most one faulty macro
    static function int bist_result(int m, int fault_m, int fault_addr, int fault_port);
      if (m != fault_m) return 0;
      return (1 << 31) | ((fault_port & 1) << 9) | (fault_addr & 'h1FF);
    endfunction
  endclass

  // count of macro models that took the fault
  int fault_instances = 0;
  string fault_paths[$];

endpackage
