// Stereo pass

module htf_stereo (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           rst_n,
  input  logic           ram_clk,
  input  logic           seed_valid,
  input  logic [5:0]     seed_tag,
  input  logic [7:0]     seed_id,
  input  logic [7:0]     seed_event,
  input  logic           seed_bank_full,
  input  logic           base_valid,
  input  logic [1:0]     base_pair,
  input  logic [2*20-1:0] base,
  input  logic           cand_valid,
  input  logic           cand_found,
  input  logic           cand_overflow,
  input  logic [3:0]     cand_hyp,
  input  logic [7:0]     cand_bin,
  input  logic [2:0]     cand_layers,
  input  logic [3:0]     cand_votes,
  input  logic [2:0]     uv_threshold,
  input  logic [6*16-1:0] step,
  input  logic [6*16-1:0] win,
  input  logic [6*16-1:0] dzb,
  input  logic [6*12-1:0] scale,
  output logic [6*4-1:0] region_low,
  output logic [6*4-1:0] region_high,
  input  logic [6*10-1:0] range_first,
  input  logic [6*10-1:0] range_end,
  output logic           uv_read,
  output logic [8:0]     uv_address,
  input  logic           uv_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]    uv_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           uv_data_valid,
  input  logic           scrub,
  output logic           busy,
  output logic           bank_busy,
  output logic           record_valid,
  input  logic           record_take,
  output logic [63:0]    record,
  output logic           ram_active,
  input  logic           bist_clk,
  input  logic           bist_en,
  input  logic           a_bist_men,
  input  logic           a_bist_wen,
  input  logic           a_bist_ren,
  input  logic [7:0]     a_bist_addr,
  input  logic [15:0]    a_bist_din,
  input  logic           b_bist_men,
  input  logic           b_bist_wen,
  input  logic           b_bist_ren,
  input  logic [7:0]     b_bist_addr,
  input  logic [15:0]    b_bist_din,
  output logic [31:0]    a_dout,
  output logic [31:0]    b_dout,
  output logic [15:0]    free_in);

  localparam int DEPTH      = 4;
  localparam int READ_LIMIT = 24;
  localparam int FLIGHT     = 4;

  // Bounds on the time from a take to the next possible take, and from the
  // end of a stream to its histogram report. free_in is built from them, and
  // they hold for read data up to 4 cycles after the grant. A pass needs at
  // most 32 cycles (two prediction stages, 24 reads and the data of the last
  // one), but SEED_CYCLES keeps 44, so that seeds are admitted as before.
  localparam int SEED_CYCLES = 44;
  localparam int TAIL_CYCLES = 20;

  // Seed queue
  logic [DEPTH-1:0] q_valid;
  logic [DEPTH-1:0] q_cand;
  logic [DEPTH-1:0] q_taken;
  logic [DEPTH-1:0] q_done;
  logic [DEPTH-1:0] q_bank_full;
  logic [DEPTH-1:0] q_found;
  logic [DEPTH-1:0] q_x_overflow;
  logic [DEPTH-1:0] q_uv_found;
  logic [DEPTH-1:0] q_uv_overflow;
  logic [DEPTH-1:0] q_uv_trunc;
  logic [5:0]       q_tag       [DEPTH];
  logic [7:0]       q_id        [DEPTH];
  logic [7:0]       q_event     [DEPTH];
  logic [119:0]     q_base      [DEPTH];
  logic [3:0]       q_hyp       [DEPTH];
  logic [7:0]       q_bin       [DEPTH];
  logic [2:0]       q_layers    [DEPTH];
  logic [3:0]       q_votes     [DEPTH];
  logic [7:0]       q_uv_bin    [DEPTH];
  logic [2:0]       q_uv_layers [DEPTH];
  logic [3:0]       q_uv_votes  [DEPTH];
  logic [1:0]       seed_ptr;
  logic [1:0]       cand_ptr;
  logic [1:0]       stream_ptr;
  logic [1:0]       record_ptr;
  logic [1:0]       deliver_ptr;

  // Engine
  logic             take;
  logic             take_bypass;
  logic             stream_known;
  logic             stream_found;
  logic             stream_seen;
  logic             skip;
  logic [3:0]       take_hyp;
  logic [7:0]       take_bin;
  logic             eng_active;
  logic [1:0]       eng_entry;
  logic             eng_hist;
  logic [3:0]       eng_hyp;
  logic [7:0]       eng_bin;
  logic [5:0]       eng_elapsed;
  logic             next_hist;
  logic             stream_end;
  logic             stream_trunc;

  // Prediction
  logic              pred_upper;
  logic              p1_go;
  logic              p1_upper;
  logic [3:0]        p1_hyp;
  logic [7:0]        p1_bin;
  logic signed [7:0] p1_offset;
  logic              p1_valid;
  logic              p1_upper_q;
  logic signed [19:0] p2_px          [3];
  logic [3:0]        p2_low_region  [3];
  logic [3:0]        p2_high_region [3];
  logic [2:0]        p2_empty;
  logic signed [19:0] px          [6];
  logic [3:0]        low_region  [6];
  logic [3:0]        high_region [6];
  logic [5:0]        layer_empty;
  logic              ranges_known;

  // Reader
  logic [5:0]       layer_reads;
  logic [5:0]       layer_left;
  logic [5:0]       candidates;
  logic             source_valid;
  logic [2:0]       source_layer;
  logic [9:0]       source_start;
  logic [9:0]       source_end;
  logic             pop;
  logic             cur_valid;
  logic [2:0]       cur_layer;
  logic [9:0]       cur_addr;
  logic [9:0]       cur_end;
  logic [4:0]       read_count;
  logic             slot_free;
  logic             issue;
  logic             cur_last;
  logic [2:0]       read_layer;
  logic [2:0]       read_layer_q;

  // Vote pipeline
  logic             granted;
  logic [2:0]       flight_layer [FLIGHT];
  logic             flight_hist  [FLIGHT];
  logic [1:0]       flight_wr;
  logic [1:0]       flight_rd;
  logic [2:0]       flight_count;
  logic [2:0]       data_layer;
  logic             data_hist;
  logic             end_pending;
  logic             end_hist;
  logic             end_release;
  logic signed [20:0] r_diff;
  logic [16:0]      r_win;
  logic             r_window;
  logic signed [15:0] r_clamped;
  logic             rs_valid;
  logic             rs_end;
  logic             rs_hist;
  logic [2:0]       rs_layer;
  logic signed [15:0] rs_residual;
  logic [11:0]      x1_scale;
  logic             x1_valid;
  logic             x1_end;
  logic             x1_hist;
  logic [2:0]       x1_layer;
  logic signed [22:0] x1_low;
  logic signed [22:0] x1_high;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [29:0] x2_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [19:0] x2_shifted;
  logic             x2_in_range;
  logic [1:0]       vote_valid;
  logic [7:0]       vote_bin;
  logic [2:0]       vote_mask_bit;
  logic [1:0]       finish;

  // Histograms
  logic [1:0]       hist_start;
  logic [5:0]       hist_tag   [2];
  logic [1:0]       hist_entry [2];
  logic [1:0]       hist_inuse;
  logic [4:0]       hist_tail  [2];
  logic [1:0]       report_valid;
  logic [1:0]       report_found;
  logic [7:0]       report_bin    [2];
  logic [2:0]       report_layers [2];
  logic [3:0]       report_votes  [2];
  logic [1:0]       report_overflow;
  logic [1:0]       hist_busy;
  logic [1:0]       hist_ram_active;

  // Record head
  logic [1:0]       head_report;
  logic             head_hist;
  logic             head_uv_found;
  logic             head_uv_overflow;
  logic [7:0]       head_uv_bin;
  logic [2:0]       head_uv_layers;
  logic [3:0]       head_uv_votes;

  // Admission figures
  logic [2:0]       pending;
  logic [15:0]      engine_wait;
  logic [15:0]      hist_wait;
  logic [15:0]      first_wait;
  logic             pipe_busy;

  // Choose the next entry for the engine
  assign stream_seen  = q_valid[stream_ptr] || (seed_valid && seed_ptr == stream_ptr);
  assign take_bypass  = !q_cand[stream_ptr] && cand_valid && cand_ptr == stream_ptr;
  assign stream_known = q_cand[stream_ptr] || take_bypass;
  assign stream_found = q_cand[stream_ptr] ? q_found[stream_ptr] : cand_found;
  assign skip         = stream_seen && !q_taken[stream_ptr] && stream_known && !stream_found;
  assign take         = stream_seen && !q_taken[stream_ptr] && stream_known && stream_found
                        && !eng_active && flight_count == 3'd0
                        && !hist_inuse[next_hist] && !hist_busy[next_hist];
  assign take_hyp     = take_bypass ? cand_hyp : q_hyp[stream_ptr];
  assign take_bin     = take_bypass ? cand_bin : q_bin[stream_ptr];

  // Update the seed queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid       <= '0;
      q_cand        <= '0;
      q_taken       <= '0;
      q_done        <= '0;
      q_uv_found    <= '0;
      q_uv_overflow <= '0;
      q_uv_trunc    <= '0;

      seed_ptr   <= '0;
      cand_ptr   <= '0;
      stream_ptr <= '0;
      record_ptr <= '0;
    end else begin
      if (seed_valid) begin
        q_valid[seed_ptr]       <= 1'b1;
        q_cand[seed_ptr]        <= 1'b0;
        q_taken[seed_ptr]       <= 1'b0;
        q_done[seed_ptr]        <= 1'b0;
        q_uv_found[seed_ptr]    <= 1'b0;
        q_uv_overflow[seed_ptr] <= 1'b0;
        q_uv_trunc[seed_ptr]    <= 1'b0;
        seed_ptr                <= seed_ptr + 2'd1;
      end

      if (cand_valid) begin
        q_cand[cand_ptr] <= 1'b1;
        cand_ptr         <= cand_ptr + 2'd1;
      end

      if (take || skip) begin
        q_taken[stream_ptr] <= 1'b1;
        stream_ptr          <= stream_ptr + 2'd1;
      end

      if (skip) begin
        q_done[stream_ptr] <= 1'b1;
      end

      if (stream_end) begin
        q_uv_trunc[eng_entry] <= stream_trunc;
      end

      for (int h = 0; h < 2; h++) begin
        if (report_valid[h]) begin
          q_done[hist_entry[h]]        <= 1'b1;
          q_uv_found[hist_entry[h]]    <= report_found[h];
          q_uv_overflow[hist_entry[h]] <= report_overflow[h];
        end
      end

      if (record_valid) begin
        q_valid[record_ptr] <= 1'b0;
        record_ptr          <= record_ptr + 2'd1;
      end
    end
  end

  // Clock the fields of each entry through gates
  // The fields are written at most once a seed, so each group sits behind a
  // clock gate in place of a multiplexer. Every gate is open in reset,
  // because a reset held low from time zero has no edge and simulation
  // applies it only at a clock edge. scan_en opens them for shift.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       seed_clk;
    logic [2:0] base_clk;
    logic       cand_clk;
    logic       report_clk;
    logic       second_report;

    // Take the seed's own fields
    htf_clock_gate u_seed_clock_gate (
      .clk         (clk),
      .enable      (!rst_n || (seed_valid && seed_ptr == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (seed_clk)
    );

    always_ff @(posedge seed_clk or negedge rst_n) begin
      if (!rst_n) begin
        q_tag[i]       <= '0;
        q_id[i]        <= '0;
        q_event[i]     <= '0;
        q_bank_full[i] <= 1'b0;
      end else begin
        q_tag[i]       <= seed_tag;
        q_id[i]        <= seed_id;
        q_event[i]     <= seed_event;
        q_bank_full[i] <= seed_bank_full;
      end
    end

    // Take the stereo bases a pair at a time
    // The first pair comes with the seed and the other two in the next two
    // cycles, after seed_ptr has moved on. Each pair is written with a
    // constant part-select, because synthesis turns a variable one into a
    // shift that simulators of its netlist misread.
    for (genvar p = 0; p < 3; p++) begin : g_pair
      htf_clock_gate u_base_clock_gate (
        .clk         (clk),
        .enable      (!rst_n || (base_valid && base_pair == 2'(p)
                                 && (p == 0 ? seed_ptr : seed_ptr - 2'd1) == 2'(i))),
        .test_enable (scan_en),
        .gated_clk   (base_clk[p])
      );

      always_ff @(posedge base_clk[p] or negedge rst_n) begin
        if (!rst_n) q_base[i][40*p +: 40] <= '0;
        else        q_base[i][40*p +: 40] <= base;
      end
    end

    // Take the X candidate
    htf_clock_gate u_cand_clock_gate (
      .clk         (clk),
      .enable      (!rst_n || (cand_valid && cand_ptr == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (cand_clk)
    );

    always_ff @(posedge cand_clk or negedge rst_n) begin
      if (!rst_n) begin
        q_found[i]      <= 1'b0;
        q_x_overflow[i] <= 1'b0;
        q_hyp[i]        <= '0;
        q_bin[i]        <= '0;
        q_layers[i]     <= '0;
        q_votes[i]      <= '0;
      end else begin
        q_found[i]      <= cand_found;
        q_x_overflow[i] <= cand_overflow;
        q_hyp[i]        <= cand_hyp;
        q_bin[i]        <= cand_bin;
        q_layers[i]     <= cand_layers;
        q_votes[i]      <= cand_votes;
      end
    end

    // Take the stereo peak of either histogram
    // Histogram 1 wins when both report for the entry in one cycle.
    assign second_report = report_valid[1] && hist_entry[1] == 2'(i);

    htf_clock_gate u_report_clock_gate (
      .clk         (clk),
      .enable      (!rst_n || (report_valid[0] && hist_entry[0] == 2'(i)) || second_report),
      .test_enable (scan_en),
      .gated_clk   (report_clk)
    );

    always_ff @(posedge report_clk or negedge rst_n) begin
      if (!rst_n) begin
        q_uv_bin[i]    <= '0;
        q_uv_layers[i] <= '0;
        q_uv_votes[i]  <= '0;
      end else begin
        q_uv_bin[i]    <= report_bin[second_report];
        q_uv_layers[i] <= report_layers[second_report];
        q_uv_votes[i]  <= report_votes[second_report];
      end
    end
  end

  // Run the engine for one seed at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_active  <= 1'b0;
      eng_elapsed <= '0;
      next_hist   <= 1'b0;
      hist_start  <= '0;
      hist_inuse  <= '0;
      for (int h = 0; h < 2; h++) begin
        hist_entry[h] <= '0;
        hist_tail[h]  <= '0;
      end
    end else begin
      hist_start <= '0;

      if (take) begin
        eng_active              <= 1'b1;
        eng_elapsed             <= '0;
        next_hist               <= !next_hist;
        hist_inuse[next_hist]   <= 1'b1;
        hist_entry[next_hist]   <= stream_ptr;
      end else if (stream_end) begin
        eng_active <= 1'b0;
      end else if (eng_active && eng_elapsed != 6'h3f) begin
        eng_elapsed <= eng_elapsed + 6'd1;
      end

      // Start the histogram a cycle late, once the tag is in the queue
      if (eng_active && eng_elapsed == 6'd0) begin
        hist_start[eng_hist] <= 1'b1;
      end

      for (int h = 0; h < 2; h++) begin
        if (report_valid[h]) begin
          hist_inuse[h] <= 1'b0;
        end
        if (stream_end && eng_hist == 1'(h)) begin
          hist_tail[h] <= 5'(TAIL_CYCLES);
        end else if (hist_tail[h] != 5'd0) begin
          hist_tail[h] <= hist_tail[h] - 5'd1;
        end
      end
    end
  end

  // Hold the taken seed
  logic engine_clk;

  htf_clock_gate u_engine_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || take),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_entry <= '0;
      eng_hist  <= 1'b0;
      eng_hyp   <= '0;
      eng_bin   <= '0;
    end else begin
      eng_entry <= stream_ptr;
      eng_hist  <= next_hist;
      eng_hyp   <= take_hyp;
      eng_bin   <= take_bin;
    end
  end

  // Copy the tag for the histogram
  for (genvar h = 0; h < 2; h++) begin : g_tag
    logic tag_clk;

    htf_clock_gate u_tag_clock_gate (
      .clk         (clk),
      .enable      (!rst_n || (eng_active && eng_elapsed == 6'd0 && eng_hist == 1'(h))),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk or negedge rst_n) begin
      if (!rst_n) hist_tag[h] <= '0;
      else        hist_tag[h] <= q_tag[eng_entry];
    end
  end

  // Predict stereo positions three layers a cycle, layers 0 to 2 and then 3
  // to 5, with one datapath for layers s and s + 3. While the engine is idle,
  // stage 1 works on layers 0 to 2 of the waiting candidate, so that the take
  // decision only reaches control flops.
  assign p1_go     = eng_active && pred_upper;
  assign p1_upper  = eng_active;
  assign p1_hyp    = eng_active ? eng_hyp : take_hyp;
  assign p1_bin    = eng_active ? eng_bin : take_bin;
  assign p1_offset = $signed({!p1_bin[7], p1_bin[6:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_upper   <= 1'b0;
      p1_valid     <= 1'b0;
      ranges_known <= 1'b0;
    end else begin
      pred_upper <= take;
      p1_valid   <= take || p1_go;
      if (take) begin
        ranges_known <= 1'b0;
      end else if (p1_valid && p1_upper_q) begin
        ranges_known <= 1'b1;
      end
    end
  end

  // Clock stage 1 only while it predicts or idles
  logic predict_clk;

  htf_clock_gate u_predict_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || p1_go || !eng_active),
    .test_enable (scan_en),
    .gated_clk   (predict_clk)
  );

  always_ff @(posedge predict_clk or negedge rst_n) begin
    if (!rst_n) p1_upper_q <= 1'b0;
    else        p1_upper_q <= p1_upper;
  end

  for (genvar d = 0; d < 3; d++) begin : g_predict
    logic signed [20:0] step_product;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [23:0] dzb_product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [20:0] step_q;
    logic signed [15:0] dzb_q;
    logic signed [22:0] layer_base;
    logic [16:0]        window;
    logic signed [22:0] sum;
    logic signed [22:0] low;
    logic signed [22:0] high;
    logic signed [19:0] position;
    logic               empty;
    logic [3:0]         low_region_of;
    logic [3:0]         high_region_of;

    // Multiply for layer d, or d + 3 in the cycle after the take
    assign step_product = $signed({1'b0, p1_hyp})
                          * $signed(p1_upper ? step[16*(d+3) +: 16] : step[16*d +: 16]);
    assign dzb_product  = p1_offset * $signed(p1_upper ? dzb[16*(d+3) +: 16] : dzb[16*d +: 16]);

    always_ff @(posedge predict_clk or negedge rst_n) begin
      if (!rst_n) begin
        step_q <= '0;
        dzb_q  <= '0;
      end else begin
        step_q <= step_product;
        dzb_q  <= dzb_product[23:8];
      end
    end

    // Add the base and form the window regions
    assign layer_base = 23'($signed(p1_upper_q ? q_base[eng_entry][20*(d+3) +: 20]
                                               : q_base[eng_entry][20*d +: 20]));
    assign window     = {1'b0, p1_upper_q ? win[16*(d+3) +: 16] : win[16*d +: 16]};
    assign sum        = layer_base + 23'(step_q) + 23'(dzb_q);
    assign low        = sum - $signed({6'b0, window});
    assign high       = sum + $signed({6'b0, window});

    // A clamped prediction always gives an empty window, so the window can be
    // taken from the unclamped sum.
    always_comb begin
      if (sum > 23'sd524287) begin
        position = 20'sh7ffff;
      end else if (sum < -23'sd524288) begin
        position = -20'sh80000;
      end else begin
        position = sum[19:0];
      end
      empty          = high < 23'sd0 || low > 23'sd65535;
      low_region_of  = (low < 23'sd0) ? 4'd0 : low[15:12];
      high_region_of = (high > 23'sd65535) ? 4'd15 : high[15:12];
    end

    assign p2_px[d]          = position;
    assign p2_empty[d]       = empty;
    assign p2_low_region[d]  = low_region_of;
    assign p2_high_region[d] = high_region_of;
  end

  // Clock each layer's prediction and find its read range
  // The coarse index gives every layer's range at once, and a layer has
  // reads when its window is inside the bank and its range is not empty. The
  // ranges are not stored, because the next event's load waits for bank_busy,
  // so the index holds still while the engine runs.
  for (genvar s = 0; s < 6; s++) begin : g_layer
    logic layer_clk;

    htf_clock_gate u_layer_clock_gate (
      .clk         (clk),
      .enable      (!rst_n || (p1_valid && !take && p1_upper_q == 1'(s / 3))),
      .test_enable (scan_en),
      .gated_clk   (layer_clk)
    );

    always_ff @(posedge layer_clk or negedge rst_n) begin
      if (!rst_n) begin
        px[s]          <= '0;
        low_region[s]  <= '0;
        high_region[s] <= '0;
        layer_empty[s] <= 1'b0;
      end else begin
        px[s]          <= p2_px[s % 3];
        low_region[s]  <= p2_low_region[s % 3];
        high_region[s] <= p2_high_region[s % 3];
        layer_empty[s] <= p2_empty[s % 3];
      end
    end

    assign region_low[4*s +: 4]  = low_region[s];
    assign region_high[4*s +: 4] = high_region[s];
    assign layer_reads[s]        = !layer_empty[s] && range_first[10*s +: 10] < range_end[10*s +: 10];
  end

  // Take the lowest layer with reads that the reader has not yet taken
  // candidates & -candidates marks that layer alone, so the range is picked
  // with an AND-OR rather than a priority chain.
  logic [5:0] source_mark;

  assign candidates   = ranges_known ? (layer_reads & layer_left) : 6'd0;
  assign source_mark  = candidates & (~candidates + 6'd1);
  assign source_valid = candidates != 6'd0;

  always_comb begin
    source_layer = '0;
    source_start = '0;
    source_end   = '0;
    for (int s = 0; s < 6; s++) begin
      if (source_mark[s]) begin
        source_layer = source_layer | 3'(s);
        source_start = source_start | range_first[10*s +: 10];
        source_end   = source_end | range_end[10*s +: 10];
      end
    end
  end

  // Issue reads, at most one a cycle and 24 a seed
  assign slot_free  = !uv_read || uv_grant;
  assign cur_last   = cur_addr + 10'd1 == cur_end;
  assign issue      = eng_active && slot_free && read_count != 5'(READ_LIMIT) && (cur_valid || source_valid);
  assign pop        = issue && (!cur_valid || cur_last) && source_valid;
  assign read_layer = cur_valid ? cur_layer : source_layer;

  // Leave the layers above the one taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      layer_left <= '0;
    end else if (take) begin
      layer_left <= '1;
    end else if (pop) begin
      layer_left <= ~(candidates ^ (candidates - 6'd1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid  <= 1'b0;
      read_count <= '0;
      uv_read    <= 1'b0;
    end else begin
      if (take) begin
        cur_valid  <= 1'b0;
        read_count <= '0;
      end else if (issue) begin
        read_count <= read_count + 5'd1;
        if (cur_valid) begin
          if (cur_last) begin
            cur_valid <= source_valid;
          end
        end else begin
          cur_valid <= source_start + 10'd1 != source_end;
        end
      end

      if (issue) begin
        uv_read <= 1'b1;
      end else if (slot_free) begin
        uv_read <= 1'b0;
      end
    end
  end

  // Gate the read address on a free slot below the limit
  // issue also needs a source, which depends on the index compare, so it
  // stays inside as the load condition.
  logic read_clk;

  htf_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || (eng_active && slot_free && read_count != 5'(READ_LIMIT))),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_layer  <= '0;
      cur_addr   <= '0;
      cur_end    <= '0;
      uv_address <= '0;
    end else if (issue) begin
      if (cur_valid) begin
        uv_address <= cur_addr[8:0];
        cur_addr   <= cur_addr + 10'd1;
        if (cur_last) begin
          cur_layer <= source_layer;
          cur_addr  <= source_start;
          cur_end   <= source_end;
        end
      end else begin
        uv_address <= source_start[8:0];
        cur_layer  <= source_layer;
        cur_addr   <= source_start + 10'd1;
        cur_end    <= source_end;
      end
    end
  end

  // Close the stream once every read is granted and no layer has reads left,
  // or at the read limit, where the ranges show whether reads were left
  assign stream_end   = eng_active && ranges_known && slot_free
                        && (read_count == 5'(READ_LIMIT) || (!cur_valid && !source_valid));
  assign stream_trunc = read_count == 5'(READ_LIMIT) && (cur_valid || source_valid);

  // Match granted reads to their data in order
  assign granted     = uv_read && uv_grant;
  assign data_layer  = flight_layer[flight_rd];
  assign data_hist   = flight_hist[flight_rd];
  assign end_release = end_pending && flight_count == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_wr    <= '0;
      flight_rd    <= '0;
      flight_count <= '0;
      end_pending  <= 1'b0;
      end_hist     <= 1'b0;
      for (int i = 0; i < FLIGHT; i++) begin
        flight_layer[i] <= '0;
        flight_hist[i]  <= 1'b0;
      end
    end else begin
      if (granted) begin
        flight_layer[flight_wr] <= read_layer_q;
        flight_hist[flight_wr]  <= eng_hist;
        flight_wr               <= flight_wr + 2'd1;
      end
      if (uv_data_valid) begin
        flight_rd <= flight_rd + 2'd1;
      end
      flight_count <= flight_count + {2'b00, granted} - {2'b00, uv_data_valid};

      // The end token follows the last data of the stream
      if (stream_end) begin
        end_pending <= 1'b1;
        end_hist    <= eng_hist;
      end else if (end_release) begin
        end_pending <= 1'b0;
      end
    end
  end

  // Layer of the read in the request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_layer_q <= '0;
    end else if (issue) begin
      read_layer_q <= read_layer;
    end
  end

  // Window test and residual
  assign r_diff    = $signed({5'b0, uv_data[15:0]}) - 21'(px[data_layer]);
  assign r_win     = {1'b0, win[16*data_layer +: 16]};
  assign r_window  = r_diff >= -$signed({4'b0, r_win}) && r_diff <= $signed({4'b0, r_win});

  always_comb begin
    if (r_diff > 21'sd32767) begin
      r_clamped = 16'sh7fff;
    end else if (r_diff < -21'sd32768) begin
      r_clamped = -16'sh8000;
    end else begin
      r_clamped = r_diff[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_valid    <= 1'b0;
      rs_end      <= 1'b0;
      rs_hist     <= 1'b0;
      rs_layer    <= '0;
      rs_residual <= '0;
    end else begin
      rs_valid    <= uv_data_valid && r_window;
      rs_end      <= end_release;
      rs_hist     <= end_release ? end_hist : data_hist;
      rs_layer    <= data_layer;
      rs_residual <= r_clamped;
    end
  end

  // Multiply by SCALE in two halves of six bits
  assign x1_scale = scale[12*rs_layer +: 12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x1_valid <= 1'b0;
      x1_end   <= 1'b0;
      x1_hist  <= 1'b0;
      x1_layer <= '0;
      x1_low   <= '0;
      x1_high  <= '0;
    end else begin
      x1_valid <= rs_valid;
      x1_end   <= rs_end;
      x1_hist  <= rs_hist;
      x1_layer <= rs_layer;
      x1_low   <= rs_residual * $signed({1'b0, x1_scale[5:0]});
      x1_high  <= rs_residual * $signed({1'b0, x1_scale[11:6]});
    end
  end

  // Sum the halves and form the stereo bin
  assign x2_product  = 30'(x1_low) + (30'(x1_high) <<< 6);
  assign x2_shifted  = x2_product[29:10];
  assign x2_in_range = x2_shifted >= -20'sd128 && x2_shifted <= 20'sd127;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_valid    <= '0;
      vote_bin      <= '0;
      vote_mask_bit <= '0;
      finish        <= '0;
    end else begin
      vote_valid[0] <= x1_valid && x2_in_range && !x1_hist;
      vote_valid[1] <= x1_valid && x2_in_range && x1_hist;
      vote_bin      <= x2_shifted[7:0] ^ 8'h80;
      vote_mask_bit <= x1_layer;
      finish[0]     <= x1_end && !x1_hist;
      finish[1]     <= x1_end && x1_hist;
    end
  end

  // Stereo histograms, used by alternate stereo passes
  for (genvar h = 0; h < 2; h++) begin : g_hist
    htf_vote_hist u_hist (
      .clk             (clk),
      .rst_n           (rst_n),
      .ram_clk         (ram_clk),
      .threshold       (uv_threshold),
      .tag             (hist_tag[h]),
      .start           (hist_start[h]),
      .vote_valid      (vote_valid[h]),
      .vote_bin        (vote_bin),
      .vote_mask_bit   (vote_mask_bit),
      .finish          (finish[h]),
      .report_valid    (report_valid[h]),
      .report_found    (report_found[h]),
      .report_bin      (report_bin[h]),
      .report_layers   (report_layers[h]),
      .report_votes    (report_votes[h]),
      .report_overflow (report_overflow[h]),
      .scrub           (scrub),
      .busy            (hist_busy[h]),
      .ram_active      (hist_ram_active[h]),
      .bist_clk        (bist_clk),
      .bist_en         (bist_en),
      .a_bist_men      (a_bist_men),
      .a_bist_wen      (a_bist_wen),
      .a_bist_ren      (a_bist_ren),
      .a_bist_addr     (a_bist_addr),
      .a_bist_din      (a_bist_din),
      .b_bist_men      (b_bist_men),
      .b_bist_wen      (b_bist_wen),
      .b_bist_ren      (b_bist_ren),
      .b_bist_addr     (b_bist_addr),
      .b_bist_din      (b_bist_din),
      .a_dout          (a_dout[16*h +: 16]),
      .b_dout          (b_dout[16*h +: 16])
    );
  end

  assign ram_active = |hist_ram_active;

  // Emit records in seed order, straight from a report when it is for the head
  // A recorded entry stays in the queue until the output queue takes it, and
  // the record shown is that of the oldest entry not yet taken. It takes the
  // report's fields only when no older record is stored.
  logic       stored_none;

  assign head_report[0] = report_valid[0] && hist_entry[0] == record_ptr;
  assign head_report[1] = report_valid[1] && hist_entry[1] == record_ptr;
  assign head_hist      = head_report[1];
  assign record_valid   = q_valid[record_ptr] && (q_done[record_ptr] || (|head_report));
  assign stored_none    = deliver_ptr == record_ptr;

  always_comb begin
    if (stored_none && (|head_report)) begin
      head_uv_found    = report_found[head_hist];
      head_uv_overflow = report_overflow[head_hist];
      head_uv_bin      = report_bin[head_hist];
      head_uv_layers   = report_layers[head_hist];
      head_uv_votes    = report_votes[head_hist];
    end else begin
      head_uv_found    = q_uv_found[deliver_ptr];
      head_uv_overflow = q_uv_overflow[deliver_ptr];
      head_uv_bin      = q_uv_bin[deliver_ptr];
      head_uv_layers   = q_uv_layers[deliver_ptr];
      head_uv_votes    = q_uv_votes[deliver_ptr];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deliver_ptr <= '0;
    end else if (record_take) begin
      deliver_ptr <= deliver_ptr + 2'd1;
    end
  end

  htf_record u_record (
    .x_found      (q_found[deliver_ptr]),
    .x_overflow   (q_x_overflow[deliver_ptr]),
    .x_hyp        (q_hyp[deliver_ptr]),
    .x_bin        (q_bin[deliver_ptr]),
    .x_layers     (q_layers[deliver_ptr]),
    .x_votes      (q_votes[deliver_ptr]),
    .uv_found     (head_uv_found),
    .uv_overflow  (head_uv_overflow),
    .uv_trunc     (q_uv_trunc[deliver_ptr]),
    .uv_bin       (head_uv_bin),
    .uv_layers    (head_uv_layers),
    .uv_votes     (head_uv_votes),
    .bank_full    (q_bank_full[deliver_ptr]),
    .seed_id      (q_id[deliver_ptr]),
    .event_number (q_event[deliver_ptr]),
    .record       (record)
  );

  // Count seeds that may still need a stereo stream
  always_comb begin
    pending = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (q_valid[i] && !q_taken[i] && !(q_cand[i] && !q_found[i])) begin
        pending = pending + 3'd1;
      end
    end
  end

  // Bound the wait before a new candidate could be taken
  always_comb begin
    if (!eng_active) begin
      engine_wait = 16'd0;
    end else if (eng_elapsed < 6'(SEED_CYCLES)) begin
      engine_wait = 16'(SEED_CYCLES) - 16'(eng_elapsed);
    end else begin
      engine_wait = 16'd1;
    end
  end
  assign hist_wait   = hist_inuse[next_hist] ? 16'(hist_tail[next_hist]) : 16'd0;
  assign first_wait  = (engine_wait > hist_wait) ? engine_wait : hist_wait;

  // Keep eight bits, because the figure is at most 44 for the first wait
  // plus 44 for each of four pending seeds.
  logic [7:0] free_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_q <= '0;
    end else begin
      free_q <= 8'(first_wait + 16'(SEED_CYCLES) * 16'(pending));
    end
  end

  assign free_in = 16'(free_q);

  assign pipe_busy = uv_read || flight_count != 3'd0 || end_pending || rs_valid || rs_end
                     || x1_valid || x1_end || (|vote_valid) || (|finish);
  assign bank_busy = eng_active || pending != 3'd0 || flight_count != 3'd0;
  assign busy      = (|q_valid) || eng_active || pipe_busy || (|hist_busy) || (|hist_inuse);

  // Admission keeps every seed in the queue until its record leaves
  assert property (@(posedge clk) disable iff (!rst_n) seed_valid |-> !q_valid[seed_ptr]);
  assert property (@(posedge clk) disable iff (!rst_n) cand_valid |-> q_valid[cand_ptr] || (seed_valid && seed_ptr == cand_ptr));
  assert property (@(posedge clk) disable iff (!rst_n) uv_data_valid |-> flight_count != 3'd0);

endmodule
