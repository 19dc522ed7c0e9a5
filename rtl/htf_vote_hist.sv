// Vote histogram with candidate slots

module htf_vote_hist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ram_clk,
  input  logic [2:0]  threshold,
  input  logic [5:0]  tag,
  input  logic        start,
  input  logic        vote_valid,
  input  logic [7:0]  vote_bin,
  input  logic [2:0]  vote_mask_bit,
  input  logic        finish,
  output logic        report_valid,
  output logic        report_found,
  output logic [7:0]  report_bin,
  output logic [2:0]  report_layers,
  output logic [3:0]  report_votes,
  output logic        report_overflow,
  input  logic        scrub,
  output logic        busy,
  output logic        ram_active,
  input  logic        bist_clk,
  input  logic        bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [7:0]  a_bist_addr,
  input  logic [15:0] a_bist_din,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [7:0]  b_bist_addr,
  input  logic [15:0] b_bist_din,
  output logic [15:0] a_dout,
  output logic [15:0] b_dout
);

  localparam int SLOTS = 4;

  // rank key: layer count, votes, then the lower bin
  function automatic logic [14:0] rank_key(input logic [2:0] layers, input logic [3:0] votes,
                                           input logic [7:0] bin);
    return {layers, votes, ~bin};
  endfunction

  function automatic logic [2:0] count_layers(input logic [5:0] mask);
    logic [2:0] count;
    count = '0;
    for (int i = 0; i < 6; i++) begin
      count = count + {2'b00, mask[i]};
    end
    return count;
  endfunction

  // macro pins
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [7:0]  a_addr;
  logic [15:0] a_din;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [7:0]  b_addr;

  htf_dp_ram u_ram (
    .clk         (ram_clk),
    .a_men       (a_men),
    .a_wen       (a_wen),
    .a_ren       (a_ren),
    .a_addr      (a_addr),
    .a_din       (a_din),
    .a_dout      (a_dout),
    .b_men       (b_men),
    .b_wen       (b_wen),
    .b_ren       (b_ren),
    .b_addr      (b_addr),
    .b_din       (16'h0000),
    .b_dout      (b_dout),
    .bist_clk    (bist_clk),
    .bist_en     (bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (b_bist_wen),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (b_bist_din)
  );

  // write stage registers
  logic       write_valid;
  logic [7:0] write_bin;
  logic [5:0] write_mask_bit;
  logic       forward_select;
  logic [5:0] write_tag;
  logic       start_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid    <= 1'b0;
      write_bin      <= '0;
      write_mask_bit <= '0;
      forward_select <= 1'b0;
      write_tag      <= '0;
      start_write    <= 1'b0;
    end else begin
      write_valid    <= vote_valid;
      write_bin      <= vote_bin;
      write_mask_bit <= 6'(1) << vote_mask_bit;
      forward_select <= vote_valid && write_valid && (vote_bin == write_bin);
      start_write    <= start;
      if (start) begin
        write_tag <= tag;
      end
    end
  end

  // Take the old word from the forward register when the previous vote hit the same bin,
  // because port B read it at the edge where port A wrote it. The tag check follows the select.
  logic [15:0] forward_word;
  logic [15:0] old_word;
  logic        old_current;
  logic [3:0]  incremented;
  logic [3:0]  new_votes;
  logic [5:0]  new_mask;
  logic [15:0] new_word;
  logic [2:0]  old_layers;
  logic        layer_added;
  logic [2:0]  new_layers;

  // The increment runs beside the tag check to keep the read data path to port A short.
  always_comb begin
    old_word    = forward_select ? forward_word : b_dout;
    old_current = old_word[15:10] == write_tag;
    incremented = (old_word[3:0] == 4'hf) ? 4'hf : old_word[3:0] + 4'd1;
    new_votes   = old_current ? incremented : 4'd1;
    new_mask    = (old_current ? old_word[9:4] : 6'd0) | write_mask_bit;
    new_word    = {write_tag, new_mask, new_votes};
    old_layers  = count_layers(old_word[9:4]);
    layer_added = !(|(old_word[9:4] & write_mask_bit));
    new_layers  = old_current ? old_layers + {2'b00, layer_added} : 3'd1;
  end

  // slot stage registers
  logic       slot_stage_valid;
  logic [7:0] slot_stage_bin;
  logic [7:0] slot_stage_below;
  logic [7:0] slot_stage_above;
  logic       below_exists;
  logic       above_exists;
  logic [2:0] forward_layers;
  logic       start_slot;
  logic       finish_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_stage_valid <= 1'b0;
      slot_stage_bin   <= '0;
      forward_word     <= '0;
      forward_layers   <= '0;
      slot_stage_below <= '0;
      slot_stage_above <= '0;
      below_exists     <= 1'b0;
      above_exists     <= 1'b0;
      start_slot       <= 1'b0;
      finish_slot      <= 1'b0;
    end else begin
      slot_stage_valid <= write_valid;
      slot_stage_bin   <= write_bin;
      forward_word     <= new_word;
      forward_layers   <= new_layers;
      slot_stage_below <= write_bin - 8'd1;
      slot_stage_above <= write_bin + 8'd1;
      below_exists     <= write_bin != 8'h00;
      above_exists     <= write_bin != 8'hff;
      start_slot       <= start_write;
      finish_slot      <= finish;
    end
  end

  // candidate slots
  logic [SLOTS-1:0] slot_valid;
  logic [7:0]       slot_bin    [SLOTS];
  logic [3:0]       slot_votes  [SLOTS];
  logic [2:0]       slot_layers [SLOTS];
  logic             overflow;

  logic [SLOTS-1:0] slot_valid_next;
  logic [7:0]       slot_bin_next    [SLOTS];
  logic [3:0]       slot_votes_next  [SLOTS];
  logic [2:0]       slot_layers_next [SLOTS];
  logic             overflow_next;

  logic [3:0]       vote_votes;
  logic [2:0]       vote_layers;
  logic             qualifies;
  logic [14:0]      vote_key;
  logic [SLOTS-1:0] holds_bin;
  logic [SLOTS-1:0] adjacent;
  logic [SLOTS-1:0] lowest;
  logic [SLOTS-1:0] slot_above [SLOTS];
  logic [SLOTS-1:0] vote_beats;
  logic [SLOTS-1:0] adjacent_lower;
  logic             beats_adjacent;
  logic [SLOTS-1:0] first_free;
  logic [SLOTS-1:0] first_adjacent;
  logic [SLOTS-1:0] takes_vote;

  always_comb begin
    vote_votes  = forward_word[3:0];
    vote_layers = forward_layers;
    qualifies   = slot_stage_valid && (vote_layers >= threshold);
    vote_key    = rank_key(vote_layers, vote_votes, slot_stage_bin);

    // compare the vote against every slot
    for (int i = 0; i < SLOTS; i++) begin
      holds_bin[i]      = slot_valid[i] && (slot_bin[i] == slot_stage_bin);
      adjacent[i]       = slot_valid[i] && ((below_exists && slot_bin[i] == slot_stage_below)
                                         || (above_exists && slot_bin[i] == slot_stage_above));
      vote_beats[i]     = vote_key > rank_key(slot_layers[i], slot_votes[i], slot_bin[i]);
      adjacent_lower[i] = adjacent[i] && (slot_votes[i] <= vote_votes);
    end

    // Valid slots hold distinct bins, so one comparator serves each pair.
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        slot_above[i][j] = rank_key(slot_layers[i], slot_votes[i], slot_bin[i])
                           > rank_key(slot_layers[j], slot_votes[j], slot_bin[j]);
        slot_above[j][i] = !slot_above[i][j];
      end
      slot_above[i][i] = 1'b0;
    end
    for (int i = 0; i < SLOTS; i++) begin
      lowest[i] = !(|slot_above[i]);
    end
    beats_adjacent = 1'b1;
    for (int i = 0; i < SLOTS; i++) begin
      if (adjacent[i] && !(vote_votes > slot_votes[i])) begin
        beats_adjacent = 1'b0;
      end
    end
    first_free     = ~slot_valid & (slot_valid + 4'd1);
    first_adjacent = adjacent & (~adjacent + 4'd1);

    // apply the slot rules
    slot_valid_next = slot_valid;
    overflow_next   = overflow;
    for (int i = 0; i < SLOTS; i++) begin
      slot_bin_next[i]    = slot_bin[i];
      slot_votes_next[i]  = slot_votes[i];
      slot_layers_next[i] = slot_layers[i];
    end
    for (int i = 0; i < SLOTS; i++) begin
      takes_vote[i] = qualifies && !start_slot
                      && (holds_bin[i]
                          || (!(|holds_bin) && !(|adjacent) && (|first_free) && first_free[i])
                          || (!(|holds_bin) && !(|adjacent) && !(|first_free) && lowest[i] && vote_beats[i])
                          || (!(|holds_bin) && beats_adjacent && first_adjacent[i]));
    end
    if (start_slot) begin
      slot_valid_next = '0;
      overflow_next   = 1'b0;
    end else if (qualifies) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (takes_vote[i]) begin
          slot_valid_next[i]  = 1'b1;
          slot_bin_next[i]    = slot_stage_bin;
          slot_votes_next[i]  = vote_votes;
          slot_layers_next[i] = vote_layers;
        end else if (!(|holds_bin) && beats_adjacent && adjacent[i]) begin
          slot_valid_next[i] = 1'b0;
        end else if (!(|holds_bin) && !beats_adjacent && adjacent_lower[i]) begin
          slot_valid_next[i] = 1'b0;
        end
      end
      if (!(|holds_bin) && !(|adjacent) && !(|first_free)) begin
        overflow_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      overflow   <= 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        slot_bin[i]    <= '0;
        slot_votes[i]  <= '0;
        slot_layers[i] <= '0;
      end
    end else begin
      slot_valid <= slot_valid_next;
      overflow   <= overflow_next;
      for (int i = 0; i < SLOTS; i++) begin
        slot_bin[i]    <= slot_bin_next[i];
        slot_votes[i]  <= slot_votes_next[i];
        slot_layers[i] <= slot_layers_next[i];
      end
    end
  end

  // Copy the final slots for the neighbour reads, so the next seed can start on the live slots.
  logic [SLOTS-1:0] peak_valid;
  logic [7:0]       peak_bin    [SLOTS];
  logic [3:0]       peak_votes  [SLOTS];
  logic [2:0]       peak_layers [SLOTS];
  logic             peak_overflow;
  logic [5:0]       peak_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid    <= '0;
      peak_overflow <= 1'b0;
      peak_tag      <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        peak_bin[i]    <= '0;
        peak_votes[i]  <= '0;
        peak_layers[i] <= '0;
      end
    end else begin
      if (finish) begin
        peak_tag <= write_tag;
      end
      if (finish_slot) begin
        peak_valid    <= slot_valid_next;
        peak_overflow <= overflow_next;
        for (int i = 0; i < SLOTS; i++) begin
          peak_bin[i]    <= slot_bin_next[i];
          peak_votes[i]  <= slot_votes_next[i];
          peak_layers[i] <= slot_layers_next[i];
        end
      end
    end
  end

  // Issue the first neighbour read in the cycle of the last slot update, so the four reads end
  // four edges after the last vote write. It goes around the vote's bin while a slot is free,
  // else around a slot that the vote can neither replace nor free (not adjacent to it and, with
  // no adjacent slot, not the lowest-ranked), which leaves at most three slots for later reads.
  logic [SLOTS-1:0] first_candidate;
  logic [SLOTS-1:0] first_slot;
  logic [7:0]       first_bin;
  logic [7:0]       first_below;
  logic [7:0]       first_above;
  logic [7:0]       first_bin_q;

  always_comb begin
    first_candidate = (|adjacent) ? ~adjacent : ~lowest;
    first_slot      = first_candidate & (~first_candidate + 4'd1);
    first_bin       = '0;
    first_below     = '0;
    first_above     = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (first_slot[i]) begin
        first_bin   = first_bin | slot_bin[i];
        first_below = first_below | (slot_bin[i] - 8'd1);
        first_above = first_above | (slot_bin[i] + 8'd1);
      end
    end
    if (!(&slot_valid)) begin
      first_bin   = slot_stage_bin;
      first_below = slot_stage_below;
      first_above = slot_stage_above;
    end
  end

  // remaining slots, one a cycle
  logic             reading;
  logic [1:0]       read_step;
  logic [SLOTS-1:0] first_owner;
  logic [SLOTS-1:0] remaining_q;
  logic [SLOTS-1:0] remaining;
  logic [SLOTS-1:0] read_slot;
  logic [7:0]       read_bin;
  logic [7:0]       read_below;
  logic [7:0]       read_above;
  logic             read_low;
  logic             read_high;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      first_owner[i] = peak_valid[i] && (peak_bin[i] == first_bin_q);
    end
    remaining  = (read_step == 2'd0) ? (peak_valid & ~first_owner) : remaining_q;
    read_slot  = reading ? (remaining & (~remaining + 4'd1)) : '0;
    read_bin   = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (read_slot[i]) begin
        read_bin = read_bin | peak_bin[i];
      end
    end
    read_below = read_bin - 8'd1;
    read_above = read_bin + 8'd1;
    read_low   = (|read_slot) && (read_bin != 8'h00);
    read_high  = (|read_slot) && (read_bin != 8'hff);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading     <= 1'b0;
      read_step   <= '0;
      remaining_q <= '0;
      first_bin_q <= '0;
    end else begin
      if (finish_slot) begin
        first_bin_q <= first_bin;
      end
      remaining_q <= remaining & ~read_slot;
      if (finish_slot) begin
        reading   <= 1'b1;
        read_step <= '0;
      end else if (reading) begin
        read_step <= read_step + 2'd1;
        if (read_step == 2'd2) begin
          reading <= 1'b0;
        end
      end
    end
  end

  logic       read_any;
  logic [7:0] low_address;
  logic [7:0] high_address;

  always_comb begin
    read_any     = finish_slot || reading;
    low_address  = finish_slot ? first_below : read_below;
    high_address = finish_slot ? first_above : read_above;
  end

  // scrub counter
  logic       scrubbing;
  logic [6:0] scrub_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrubbing   <= 1'b0;
      scrub_count <= '0;
    end else if (scrub) begin
      scrubbing   <= 1'b1;
      scrub_count <= '0;
    end else if (scrubbing) begin
      scrub_count <= scrub_count + 7'd1;
      if (scrub_count == 7'd127) begin
        scrubbing <= 1'b0;
      end
    end
  end

  // port A writes votes, reads the lower neighbour, scrubs even words
  always_comb begin
    a_men  = write_valid || finish_slot || read_low || scrubbing;
    a_wen  = write_valid || scrubbing;
    a_ren  = (finish_slot || read_low) && !scrubbing;
    a_din  = new_word & {16{write_valid && !scrubbing}};
    if (scrubbing) begin
      a_addr = {scrub_count, 1'b0};
    end else if (read_any) begin
      a_addr = low_address;
    end else begin
      a_addr = write_bin;
    end
  end

  // port B reads votes, reads the upper neighbour, scrubs odd words
  always_comb begin
    b_men = vote_valid || finish_slot || read_high || scrubbing;
    b_wen = scrubbing;
    b_ren = (vote_valid || finish_slot || read_high) && !scrubbing;
    if (scrubbing) begin
      b_addr = {scrub_count, 1'b1};
    end else if (read_any) begin
      b_addr = high_address;
    end else begin
      b_addr = vote_bin;
    end
  end

  // Clock the macro in every cycle that may use it. This is built from registers alone to keep
  // the slot decision off the clock gate's enable.
  assign ram_active = vote_valid || write_valid || finish_slot || reading || scrubbing;

  // check stage, the first read's slot is the one that ends up holding its bin, if any
  logic             check_valid;
  logic [1:0]       check_step;
  logic [SLOTS-1:0] check_slot_q;
  logic [SLOTS-1:0] check_slot;
  logic             check_low;
  logic             check_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid  <= 1'b0;
      check_step   <= '0;
      check_slot_q <= '0;
      check_low    <= 1'b0;
      check_high   <= 1'b0;
    end else begin
      check_valid  <= read_any;
      check_step   <= finish_slot ? 2'd0 : read_step + 2'd1;
      check_slot_q <= read_slot;
      check_low    <= finish_slot ? (first_bin != 8'h00) : read_low;
      check_high   <= finish_slot ? (first_bin != 8'hff) : read_high;
    end
  end

  assign check_slot = (check_step == 2'd0) ? first_owner : check_slot_q;

  logic [3:0] check_votes;
  logic       low_current;
  logic       high_current;
  logic       beats_low;
  logic       beats_high;
  logic       is_peak;

  // A neighbour of another seed's tag counts as 0 votes. Both count compares run beside the
  // tag compares, which select between them last, next to the read-data pins.
  always_comb begin
    check_votes = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (check_slot[i]) begin
        check_votes = check_votes | peak_votes[i];
      end
    end
    low_current  = check_low && a_dout[15:10] == peak_tag;
    high_current = check_high && b_dout[15:10] == peak_tag;
    beats_low    = low_current ? (check_votes > a_dout[3:0]) : (check_votes != 4'd0);
    beats_high   = high_current ? (check_votes > b_dout[3:0]) : (check_votes != 4'd0);
    is_peak      = (|check_slot) && beats_low && beats_high;
  end

  // ranking among the copied slots
  logic [SLOTS-1:0] beats [SLOTS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        beats[i][j] = rank_key(peak_layers[i], peak_votes[i], peak_bin[i])
                      > rank_key(peak_layers[j], peak_votes[j], peak_bin[j]);
        beats[j][i] = !beats[i][j];
      end
      beats[i][i] = 1'b0;
    end
  end

  // The last check's data arrives in the report cycle, so the best of the earlier peaks is
  // chosen from registered flags and the last check only switches the final multiplexer.
  logic [SLOTS-1:0] peak_flag;
  logic [SLOTS-1:0] early_best;
  logic             early_found;
  logic [7:0]       early_bin;
  logic [2:0]       early_layers;
  logic [3:0]       early_votes;
  logic             last_wins;
  logic             take_last;
  logic [7:0]       last_bin;
  logic [2:0]       last_layers;
  logic [3:0]       last_votes;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      early_best[i] = peak_flag[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (peak_flag[j] && !beats[i][j] && j != i) begin
          early_best[i] = 1'b0;
        end
      end
    end
    early_found  = |peak_flag;
    early_bin    = '0;
    early_layers = '0;
    early_votes  = '0;
    last_wins    = 1'b1;
    last_bin     = '0;
    last_layers  = '0;
    last_votes   = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (early_best[i]) begin
        early_bin    = early_bin | peak_bin[i];
        early_layers = early_layers | peak_layers[i];
        early_votes  = early_votes | peak_votes[i];
      end
      if (check_slot[i]) begin
        last_bin    = last_bin | peak_bin[i];
        last_layers = last_layers | peak_layers[i];
        last_votes  = last_votes | peak_votes[i];
        for (int j = 0; j < SLOTS; j++) begin
          if (peak_flag[j] && !beats[i][j] && j != i) begin
            last_wins = 1'b0;
          end
        end
      end
    end
    take_last = is_peak && last_wins;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_flag       <= '0;
      report_valid    <= 1'b0;
      report_found    <= 1'b0;
      report_bin      <= '0;
      report_layers   <= '0;
      report_votes    <= '0;
      report_overflow <= 1'b0;
    end else begin
      report_valid <= 1'b0;
      if (finish_slot) begin
        peak_flag <= '0;
      end else if (check_valid && check_step != 2'd3 && is_peak) begin
        peak_flag <= peak_flag | check_slot;
      end
      if (check_valid && check_step == 2'd3) begin
        report_valid    <= 1'b1;
        report_found    <= take_last || early_found;
        report_bin      <= take_last ? last_bin : early_bin;
        report_layers   <= take_last ? last_layers : early_layers;
        report_votes    <= take_last ? last_votes : early_votes;
        report_overflow <= peak_overflow;
      end
    end
  end

  assign busy = vote_valid || write_valid || slot_stage_valid || finish || finish_slot
                || reading || check_valid || scrubbing;

endmodule
