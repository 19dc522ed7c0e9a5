// X stream, hit broadcast and parameter bus

module htf_stream (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              rst_n,

  // next seed from the seed path
  input  logic              launch,
  input  logic              early_start,
  input  logic              early_open,
  input  logic [9:0]        early_first,
  input  logic [9:0]        early_end,
  input  logic [6*10-1:0]   range_first,
  input  logic [6*10-1:0]   range_end,
  input  logic [6*16-1:0]   window_low,
  input  logic [6*16-1:0]   window_high,
  output logic              closing,
  output logic              busy,

  // X bank
  output logic              x_read,
  output logic [8:0]        x_read_address,
  input  logic [31:0]       x_read_data,

  // hit broadcast
  output logic              bc_valid,
  output logic              bc_start,
  output logic              bc_eos,
  output logic [15:0]       bc_x,
  output logic [2:0]        bc_layer,
  output logic              bc_vote,

  // parameter bus sources
  input  logic              prm_request,
  input  logic [4:0]        prm_request_addr,
  input  logic [19:0]       prm_request_data,
  input  logic              counter_clear,
  input  logic              scrub_request,
  output logic              scrub_sent,
  input  logic              config_request,
  input  logic              config_allowed,
  output logic              config_busy,
  input  logic [2:0]        cfg_x_threshold,
  input  logic [12*16-1:0]  cfg_step,
  input  logic [12*12-1:0]  cfg_scale,

  // parameter bus
  output logic              prm_valid,
  output logic [4:0]        prm_addr,
  output logic [19:0]       prm_data,

  // counters
  output logic              count_read,
  output logic              count_window
);

  localparam int X_LAYER [6] = '{0, 3, 4, 7, 8, 11};

  // Cycles after the end-of-stream beat until the lanes have cast their
  // last votes and pk_busy shows the neighbour reads.
  localparam logic [3:0] SETTLE_CYCLES = 4'd12;

  localparam logic [1:0] READ_NONE   = 2'd0;
  localparam logic [1:0] READ_STREAM = 2'd1;
  localparam logic [1:0] READ_PEEK   = 2'd2;
  localparam logic [1:0] READ_SCOUT  = 2'd3;

  // Size up the next seed
  logic [9:0]  layer_first [6];
  logic [9:0]  layer_end   [6];
  logic [15:0] layer_low   [6];
  logic [15:0] layer_high  [6];
  logic [5:0]  next_filled;
  logic [2:0]  next_layer;
  logic [2:0]  next_second;
  logic        next_second_found;
  logic [2:0]  next_last;

  // Order the layers
  // The stream covers the x layers in the order of their read ranges, the
  // longest first and the lower layer first among equal ones, so that the
  // read cycles that long layers leave free let the scout find where the
  // short layers' window hits start. Inside the stream a layer is named by
  // its place in this order, and the broadcast names its x layer.
  logic [9:0] range_length [6];
  logic [2:0] next_order   [6];
  logic [2:0] order_q      [6];
  logic [2:0] order        [6];

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      range_length[j] = range_end[10*j +: 10] > range_first[10*j +: 10] ?
                        range_end[10*j +: 10] - range_first[10*j +: 10] : 10'd0;
    end
    for (int p = 0; p < 6; p++) begin
      next_order[p] = '0;
    end
    for (int j = 0; j < 6; j++) begin
      logic [2:0] rank;
      rank = '0;
      for (int i = 0; i < 6; i++) begin
        if (i != j && (i == 0 || (j != 0 && (range_length[i] > range_length[j] || (range_length[i] == range_length[j] && i < j))))) begin
          rank = rank + 3'd1;
        end
      end
      for (int p = 0; p < 6; p++) begin
        if (rank == 3'(p)) begin
          next_order[p] = 3'(j);
        end
      end
    end
    for (int p = 0; p < 6; p++) begin
      order[p] = launch ? next_order[p] : order_q[p];
    end
  end

  // Gate the registers loaded at the launch
  // Registers that load at most a few times a seed are clocked through gates
  // in place of load enables. The gates also stay open in reset, because a
  // reset held low from time zero is applied only at a clock edge in
  // simulation.
  logic launch_clk;

  htf_clock_gate u_launch_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || launch),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 6; p++) begin
        order_q[p] <= 3'(p);
      end
    end else begin
      for (int p = 0; p < 6; p++) begin
        order_q[p] <= next_order[p];
      end
    end
  end

  always_comb begin
    next_layer        = '0;
    next_last         = '0;
    next_second       = '0;
    next_second_found = 1'b0;
    for (int j = 0; j < 6; j++) begin
      layer_first[j] = range_first[10*order[j] +: 10];
      layer_end[j]   = range_end[10*order[j] +: 10];
      layer_low[j]   = window_low[16*order[j] +: 16];
      layer_high[j]  = window_high[16*order[j] +: 16];
      next_filled[j] = layer_end[j] > layer_first[j];
    end
    for (int j = 5; j >= 0; j--) begin
      if (next_filled[j]) begin
        next_layer = 3'(j);
      end
    end
    for (int j = 0; j < 6; j++) begin
      if (next_filled[j]) begin
        next_last = 3'(j);
      end
    end
    for (int j = 5; j >= 0; j--) begin
      if (next_filled[j] && 3'(j) > next_layer) begin
        next_second       = 3'(j);
        next_second_found = 1'b1;
      end
    end
  end

  // Keep the last layer's bounds
  // The next seed's lookup rewrites the seed path's ranges while this stream
  // finishes its last layer, so that layer is read from its own copy.
  logic [5:0]  active_filled;
  logic [2:0]  last_layer_q;
  logic [15:0] last_low_q;
  logic [15:0] last_high_q;
  logic [9:0]  last_end_q;

  always_ff @(posedge launch_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_filled <= '0;
      last_layer_q  <= '0;
      last_low_q    <= '0;
      last_high_q   <= '0;
      last_end_q    <= '0;
    end else begin
      active_filled <= next_filled;
      last_layer_q  <= next_last;
      last_low_q    <= layer_low[next_last];
      last_high_q   <= layer_high[next_last];
      last_end_q    <= layer_end[next_last];
    end
  end

  function automatic logic [15:0] low_of(input logic [2:0] layer);
    return layer == last_layer_q ? last_low_q : layer_low[layer];
  endfunction

  function automatic logic [15:0] high_of(input logic [2:0] layer);
    return layer == last_layer_q ? last_high_q : layer_high[layer];
  endfunction

  function automatic logic [9:0] end_of(input logic [2:0] layer);
    return layer == last_layer_q ? last_end_q : layer_end[layer];
  endfunction

  // Reads in flight
  // Tag a is the read at the macro pins last cycle, tag b the one whose word
  // is in the data register now.
  logic       x_read_q;
  logic [1:0] a_kind;
  logic [2:0] a_layer;
  logic [8:0] a_word;
  logic       a_even_in;
  logic       a_odd_in;
  logic       a_lead;
  logic       a_spec;
  logic       a_ahead;
  logic       a_plain;
  logic       a_last;
  logic [15:0] a_low;
  logic [15:0] a_high;
  logic [1:0] b_kind;
  logic [2:0] b_layer;
  logic [8:0] b_word;
  logic       b_even_in;
  logic       b_odd_in;
  logic       b_lead;
  logic       b_last;
  logic [15:0] b_low;
  logic [15:0] b_high;

  // Compare by nibbles
  // The window tests start the path to the bank address, so they are built
  // as a tree of nibble compares instead of one carry chain.
  function automatic logic above(input logic [15:0] x, input logic [15:0] bound, input logic equal);
    logic [3:0] greater;
    logic [3:0] same;
    for (int g = 0; g < 4; g++) begin
      greater[g] = x[4*g +: 4] > bound[4*g +: 4];
      same[g]    = x[4*g +: 4] == bound[4*g +: 4];
    end
    return greater[3] || (same[3] && (greater[2] || (same[2] && (greater[1] ||
           (same[1] && (greater[0] || (same[0] && equal)))))));
  endfunction

  // Test both halves of the word in the register
  logic [15:0] even_x;
  logic [15:0] odd_x;
  logic [9:0]  even_address;
  logic [9:0]  odd_address;
  logic        even_ranged;
  logic        odd_ranged;
  logic        even_above_low;
  logic        odd_above_low;
  logic        even_above_high;
  logic        odd_above_high;

  assign even_x       = x_read_data[15:0];
  assign odd_x        = x_read_data[31:16];
  assign even_address = {b_word, 1'b0};
  assign odd_address  = {b_word, 1'b1};

  // The bounds and ranges of a word were fixed when it was read, so that
  // nothing but the compares stands between the data register and the
  // next read address.
  always_comb begin
    even_ranged     = b_even_in;
    odd_ranged      = b_odd_in;
    even_above_low  = above(even_x, b_low, 1'b1);
    odd_above_low   = above(odd_x, b_low, 1'b1);
    even_above_high = above(even_x, b_high, 1'b0);
    odd_above_high  = above(odd_x, b_high, 1'b0);
  end

  // Launch the window hits of stream words
  // A second window hit waits one cycle in the hold register, and the read
  // rule keeps every hit within one cycle of its word.
  logic        b_stream;
  logic        even_window;
  logic        odd_window;
  logic        hold_q;
  logic [15:0] hold_x;
  logic [2:0]  hold_layer;
  logic        send;
  logic [15:0] send_x;
  logic [2:0]  send_layer;
  logic        hold_next;

  assign b_stream    = b_kind == READ_STREAM;
  assign even_window = b_stream && even_ranged && even_above_low && !even_above_high;
  assign odd_window  = b_stream && odd_ranged && odd_above_low && !odd_above_high;
  assign send        = hold_q || even_window || odd_window;
  assign hold_next   = 2'(hold_q) + 2'(even_window) + 2'(odd_window) >= 2'd2;

  always_comb begin
    if (hold_q) begin
      send_x     = hold_x;
      send_layer = hold_layer;
    end else begin
      send_x     = even_window ? even_x : odd_x;
      send_layer = b_layer;
    end
  end

  // Learn from the word in the register
  logic [2:0] stream_layer;
  logic       first_found;
  logic       end_found;
  logic [9:0] end_found_address;
  logic       near_found;

  assign first_found = b_stream && b_lead && b_layer == stream_layer && (even_window || odd_window);

  always_comb begin
    logic even_end;
    logic odd_end;
    even_end          = even_ranged && even_above_high;
    odd_end           = odd_ranged && odd_above_high;
    end_found         = (b_kind == READ_STREAM || b_kind == READ_PEEK) && b_layer == stream_layer &&
                        (even_end || odd_end);
    end_found_address = even_end ? even_address : odd_address;
    near_found        = b_stream && b_layer == stream_layer &&
                        ((even_ranged && even_x[15:11] >= b_high[15:11]) ||
                         (odd_ranged && odd_x[15:11] >= b_high[15:11]));
  end

  // Scout table
  // The scout reads ahead of the stream in the cycles that the stream leaves
  // free, and notes for each layer where its window hits start or that it has
  // none. Once it has found a layer's first window hit, it also reads the
  // word after that hit's word, and notes where the layer ends when that
  // word shows it.
  logic [5:0] found_q;
  logic [9:0] found_address [6];
  logic [5:0] empty_q;
  logic [5:0] end_known_q;
  logic [9:0] end_address [6];
  logic       scout_tail;
  logic [8:0] scout_tail_word;
  logic       tail_result;
  logic       tail_end;
  logic [9:0] tail_end_address;
  logic       first_tail;
  logic [9:0] first_end_address;
  logic       scout_q;
  logic [2:0] scout_layer;
  logic [9:0] scout_address;
  logic [9:0] scout_proven;
  logic [9:0] scout_range_end;
  logic       scout_done;
  logic       scout_result;
  logic       scout_first;
  logic       scout_empty;
  logic [9:0] scout_first_address;

  // Pick the stream's next layer
  // Each candidate start also gives its next word, formed ahead of the layer
  // select, because a read in the change cycle moves the stream past it.
  logic       later_found;
  logic [2:0] later_layer;
  logic [9:0] later_start;
  logic [9:0] later_after;
  logic       later_lead;
  logic [9:0] later_end;
  logic       later_end_known;
  logic [9:0] found_after [6];
  logic [9:0] first_after [6];

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      found_after[j] = {found_address[j][9:1] + 9'd1, 1'b0};
      first_after[j] = {layer_first[j][9:1] + 9'd1, 1'b0};
    end
  end

  always_comb begin
    later_found = 1'b0;
    later_layer = '0;
    for (int j = 5; j >= 0; j--) begin
      if (active_filled[j] && !empty_q[j] && 3'(j) > stream_layer && 3'(j) <= last_layer_q) begin
        later_found = 1'b1;
        later_layer = 3'(j);
      end
    end
    later_lead      = !found_q[later_layer];
    later_end_known = end_known_q[later_layer];
    later_end       = end_known_q[later_layer] ? end_address[later_layer] : end_of(later_layer);
    if (found_q[later_layer]) begin
      later_start = found_address[later_layer];
      later_after = found_after[later_layer];
    end else if (scout_result && scout_layer == later_layer && scout_first) begin
      later_start = scout_first_address;
      later_after = {b_word + 9'd1, 1'b0};
      later_lead  = 1'b0;
    end else if (scout_result && scout_layer == later_layer && !scout_empty && {b_word + 9'd1, 1'b0} > scout_proven) begin
      later_start = {b_word + 9'd1, 1'b0};
      later_after = {b_word + 9'd2, 1'b0};
    end else if (scout_q && scout_layer == later_layer) begin
      later_start = scout_proven;
      later_after = {scout_proven[9:1] + 9'd1, 1'b0};
    end else begin
      later_start = layer_first[later_layer];
      later_after = first_after[later_layer];
    end
  end

  // Choose the stream read
  // The word of the read two cycles ago is known, the one of last cycle is
  // not, so its halves in range are counted as window hits. A read is made
  // only when all of its own could then launch within a cycle. Leading words
  // are read back to back, and the one after the first window hit is read again.
  logic        reading_q;
  logic [9:0]  stream_address;
  logic [9:0]  stream_end;
  logic        stream_lead;
  logic        stream_end_known;
  logic        stream_near;
  logic        a_drop;
  logic        spec_drop;
  logic [9:0]  now_address;
  logic [9:0]  now_end;
  logic        now_lead;
  logic        now_end_known;
  logic        now_near;
  logic [2:0]  now_layer;
  logic        now_reading;
  logic        layer_change;
  logic        now_even_in;
  logic        now_odd_in;
  logic [1:0]  now_halves;
  logic [1:0]  a_halves;
  logic [1:0]  queue_later;
  logic        stream_read;
  logic        stream_wants;
  logic        ahead_read;
  logic        ahead_keep;
  logic        ahead_drop;

  // Compare the addresses ahead of the data
  // Each compare that the next read needs is made between registers, and
  // the word's own tests only pick among them.
  logic [8:0] stream_word;
  logic [8:0] after_word;
  logic       even_before_end;
  logic       odd_before_end;
  logic       after_even_before_end;
  logic       after_odd_before_end;
  logic       stream_below_word;
  logic       stream_within_word;
  logic       found_even_before_end;
  logic       found_odd_before_end;

  assign stream_word           = stream_address[9:1];
  assign after_word            = b_word + 9'd1;
  assign even_before_end       = {stream_word, 1'b0} < stream_end;
  assign odd_before_end        = {stream_word, 1'b1} < stream_end;
  assign after_even_before_end = {after_word, 1'b0} < stream_end;
  assign after_odd_before_end  = {after_word, 1'b1} < stream_end;
  assign stream_below_word     = stream_word < b_word;
  assign stream_within_word    = stream_word <= b_word;
  assign found_even_before_end = {b_word, 1'b0} < stream_end;
  assign found_odd_before_end  = {b_word, 1'b1} < stream_end;

  always_comb begin
    logic end_even;
    end_even      = end_found_address[0] == 1'b0;
    now_layer     = stream_layer;
    now_address   = first_found ? {after_word, 1'b0} : stream_address;
    now_end       = stream_end;
    if (end_found && (end_even ? found_even_before_end : found_odd_before_end)) begin
      now_end = end_found_address;
    end
    now_lead      = stream_lead && !first_found;
    now_end_known = stream_end_known || end_found;
    now_near      = stream_near || near_found;
    if (spec_drop) begin
      now_address = {a_word, !a_even_in};
      now_even_in = a_even_in;
      now_odd_in  = a_odd_in;
    end else if (first_found) begin
      now_even_in = after_even_before_end && !end_found;
      now_odd_in  = after_odd_before_end && !end_found;
    end else begin
      now_even_in = !stream_address[0] && even_before_end &&
                    (!end_found || (end_even ? stream_below_word : stream_within_word));
      now_odd_in  = odd_before_end && (!end_found || stream_below_word);
    end
    now_halves    = 2'(now_even_in) + 2'(now_odd_in);
    now_reading   = reading_q;
    layer_change  = 1'b0;
    if (reading_q && !now_even_in && !now_odd_in) begin
      layer_change = later_found;
      now_reading  = later_found;
    end
  end

  assign a_halves = (a_kind == READ_STREAM && !a_drop && !(a_lead && now_lead && a_layer == now_layer)) ?
                    2'(a_even_in) + 2'(a_odd_in) : 2'd0;

  always_comb begin
    logic [2:0] pending;
    pending = 3'(hold_next) + 3'(a_halves);
    queue_later = (pending == 3'd0) ? 2'd0 : 2'(pending - 3'd1);
  end

  assign stream_wants = x_read_q && (now_even_in || now_odd_in) && reading_q &&
                       3'(queue_later) + 3'(now_halves) <= 3'd2;

  // Read the next layer's first word ahead of the change
  // When the word in flight, read in the stream's own order and not as a
  // layer's first word, may end the layer and the stream's next read is the
  // layer's last word, the next layer's first word, known from the
  // scout's table, is read in its place. It stands only if the word in flight
  // ends the layer with no hit left waiting, and is dropped otherwise, which
  // delays the last word by a cycle but takes no free read from the scout.
  logic stream_last_word;

  assign stream_last_word = {stream_word + 9'd1, 1'b0} >= stream_end;
  assign ahead_read = stream_wants && !layer_change && later_found && found_q[later_layer] &&
                      a_kind == READ_STREAM && a_plain && !a_drop && !a_lead && a_layer == stream_layer &&
                      !now_lead && !now_end_known && !first_found && !end_found && stream_last_word;
  assign stream_read = stream_wants && !ahead_read;


  // Read the next layer's first word in the cycle of the layer change
  // A lead word in flight is counted here, because no later read of its own
  // layer follows to be dropped. The select counts two halves unless the word
  // starts on an odd address, so that no compare of the next layer's
  // addresses stands before the bank address.
  logic       change_read;
  logic       change_sure;
  logic [1:0] later_halves;
  logic       later_odd_in;
  logic [1:0] change_later;
  logic [1:0] change_later_spec;

  always_comb begin
    logic [2:0] pending;
    pending = 3'(hold_next);
    change_later_spec = (pending == 3'd0) ? 2'd0 : 2'(pending - 3'd1);
    if (a_kind == READ_STREAM && !a_drop) begin
      pending = pending + 3'(a_even_in) + 3'(a_odd_in);
    end
    change_later = (pending == 3'd0) ? 2'd0 : 2'(pending - 3'd1);
  end

  // A word of the old layer still in flight may hold no window hit at all,
  // as the word after a window usually does. The first word of the next
  // layer is then read at once, and read again in the next cycle when the
  // old word shows a hit that would still wait then.
  assign later_halves = later_start[0] ? 2'd1 : 2'd2;
  assign later_odd_in = {later_start[9:1], 1'b1} < later_end;
  assign change_sure  = 3'(change_later) + 3'(later_halves) <= 3'd2;
  assign ahead_keep   = a_ahead && a_kind == READ_STREAM && layer_change && !hold_next && a_layer == later_layer;
  assign change_read  = x_read_q && layer_change && !ahead_keep &&
                        (change_sure || 3'(change_later_spec) + 3'(later_halves) <= 3'd2);

  // A lead word read after the first window hit's word is read again
  always_comb begin
    spec_drop  = a_spec && a_kind == READ_STREAM && hold_next;
    ahead_drop = a_ahead && a_kind == READ_STREAM && !ahead_keep;
    a_drop    = (first_found && a_kind == READ_STREAM && a_lead && a_layer == b_layer) || spec_drop || ahead_drop;
  end

  // Peek at the word after the stream's next one
  // Once the stream is in the region of its window's upper edge, a free
  // cycle reads ahead so that the layer's end is known before the stream
  // would read past it.
  logic [8:0] peek_word;
  logic [8:0] peeked_word;
  logic       peeked_q;
  logic       peek_read;

  logic [8:0] peek_after;
  logic [8:0] peek_stream;
  logic       peek_room;
  logic       peek_again;

  assign peek_after  = b_word + 9'd2;
  assign peek_stream = stream_word + 9'd1;
  assign peek_word   = first_found ? peek_after : peek_stream;
  assign peek_room   = first_found ? {peek_after, 1'b0} < stream_end : {peek_stream, 1'b0} < stream_end;
  assign peek_again  = peeked_q && (first_found ? peeked_word == peek_after : peeked_word == peek_stream);
  // The scout goes first
  // A window inside one 2,048-unit region puts the stream near its upper
  // edge from its first word, and peeks would then take every free cycle
  // that the scout needs for the layers ahead.
  logic scout_wants;

  assign scout_wants = scout_q && scout_layer != stream_layer && scout_address < scout_range_end &&
                       (!scout_tail || scout_address[9:1] == scout_tail_word);
  assign peek_read   = x_read_q && !stream_read && !ahead_read && reading_q && !layer_change && !now_lead && !now_end_known &&
                       now_near && peek_room && !peek_again && !scout_wants;

  // Scout the layers ahead
  logic       scout_read;
  logic       scout_next_found;
  logic [2:0] scout_next_layer;

  always_comb begin
    scout_next_found = 1'b0;
    scout_next_layer = '0;
    for (int j = 5; j >= 0; j--) begin
      if (active_filled[j] && 3'(j) > scout_layer && 3'(j) <= last_layer_q) begin
        scout_next_found = 1'b1;
        scout_next_layer = 3'(j);
      end
    end
  end

  logic [9:0] scout_range_first;

  assign scout_range_first = layer_first[scout_layer];
  assign scout_read        = x_read_q && !stream_read && !ahead_read && !change_read && scout_wants;

  // Read what the scout's word shows
  always_comb begin
    scout_result        = b_kind == READ_SCOUT && scout_q && b_layer == scout_layer && !scout_tail;
    scout_first         = 1'b0;
    scout_empty         = 1'b0;
    scout_first_address = even_address;
    if (even_ranged && even_above_low) begin
      scout_first = !even_above_high;
      scout_empty = even_above_high;
    end else if (odd_ranged && odd_above_low) begin
      scout_first         = !odd_above_high;
      scout_empty         = odd_above_high;
      scout_first_address = odd_address;
    end else if (b_last) begin
      scout_empty = 1'b1;
    end
    scout_done = scout_result && (scout_first || scout_empty);
  end

  // A first window hit in the even half shows the layer's end at once when
  // the odd half lies above the window. Otherwise the word after it is read,
  // unless the read range ends before it.
  always_comb begin
    logic even_first;
    logic odd_end;
    even_first        = scout_first_address[0] == 1'b0;
    odd_end           = even_first && odd_ranged && odd_above_high;
    first_tail        = scout_first && !odd_end && {b_word + 9'd1, 1'b0} < scout_range_end;
    first_end_address = odd_end ? odd_address : scout_range_end;
  end

  // The word after the first window hit's word ends the layer at its first
  // half above the window or out of range. When both halves are window hits,
  // the end stays unknown.
  always_comb begin
    tail_result      = b_kind == READ_SCOUT && scout_q && scout_tail && b_layer == scout_layer && b_word == scout_tail_word;
    tail_end         = 1'b1;
    tail_end_address = scout_range_end;
    if (even_ranged && even_above_high) begin
      tail_end_address = even_address;
    end else if (even_ranged && odd_ranged && odd_above_high) begin
      tail_end_address = odd_address;
    end else if (even_ranged && odd_ranged) begin
      tail_end = 1'b0;
    end
  end

  // Read layer 0 ahead of the launch
  // From step 3 to step 5 the bank is free once the stream ahead is over,
  // and layer 0's range start and window are known. Words read then are
  // tested like scout words, and the stream starts layer 0 at the first
  // window hit found or past the words that held only hits below the window.
  // Nothing read early is broadcast, since the start beat has not left.
  logic       early_q;
  logic       early_moved;
  logic [1:0] early_left;
  logic [9:0] early_address;
  logic [9:0] early_now;
  logic       early_read;
  logic       early_done;
  logic       early_found;
  logic [9:0] early_found_address;
  logic       a_early;
  logic       b_early;
  logic       early_result;
  logic       early_first_hit;
  logic       early_none;
  logic [9:0] early_first_address;

  assign early_now  = early_moved ? early_address : early_first;
  assign early_read = early_q && early_open && !early_done && early_left != 2'd0 && !x_read_q && early_now < early_end;

  always_comb begin
    logic even_in;
    logic odd_in;
    even_in             = even_address < early_end;
    odd_in              = odd_address < early_end;
    early_result        = b_early && early_q && !early_done;
    early_first_hit     = 1'b0;
    early_none          = 1'b0;
    early_first_address = even_address;
    if (even_in && above(even_x, window_low[15:0], 1'b1)) begin
      early_first_hit = !above(even_x, window_high[15:0], 1'b0);
      early_none  = above(even_x, window_high[15:0], 1'b0);
    end else if (odd_in && above(odd_x, window_low[15:0], 1'b1)) begin
      early_first_hit     = !above(odd_x, window_high[15:0], 1'b0);
      early_none          = above(odd_x, window_high[15:0], 1'b0);
      early_first_address = odd_address;
    end else if (!odd_in) begin
      early_none = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_q     <= 1'b0;
      early_moved <= 1'b0;
      early_left  <= '0;
      early_done  <= 1'b0;
      early_found <= 1'b0;
    end else if (early_start) begin
      early_q     <= 1'b1;
      early_moved <= 1'b0;
      early_left  <= 2'd2;
      early_done  <= 1'b0;
      early_found <= 1'b0;
    end else if (launch) begin
      early_q <= 1'b0;
    end else begin
      if (early_read) begin
        early_moved <= 1'b1;
        early_left  <= early_left - 2'd1;
      end
      if (early_result && (early_first_hit || early_none)) begin
        early_done  <= 1'b1;
        early_found <= early_first_hit;
      end
    end
  end

  // Step the early address
  logic early_read_clk;

  htf_clock_gate u_early_read_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || (early_read && !early_start && !launch)),
    .test_enable (scan_en),
    .gated_clk   (early_read_clk)
  );

  always_ff @(posedge early_read_clk or negedge rst_n) begin
    if (!rst_n) early_address <= '0;
    else        early_address <= {early_now[9:1] + 9'd1, 1'b0};
  end

  // Note where layer 0's window hits start
  // The gate opens for every early word in the data register, and the
  // result is tested inside, because the word's own compares come too late
  // for a gate enable.
  logic early_result_clk;

  htf_clock_gate u_early_result_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || (early_result && !early_start && !launch)),
    .test_enable (scan_en),
    .gated_clk   (early_result_clk)
  );

  always_ff @(posedge early_result_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_found_address <= '0;
    end else if (early_first_hit || early_none) begin
      early_found_address <= early_none ? early_end : early_first_address;
    end
  end

  // Hand the early results to the stream at its launch
  // The second early read's word is in the data register then.
  logic       early_take;
  logic       early_take_found;
  logic [9:0] early_take_address;
  logic [9:0] early_proven;

  assign early_proven = early_moved ? early_address : early_first;

  always_comb begin
    early_take_found   = 1'b0;
    early_take_address = early_proven;
    if (early_done) begin
      early_take_found   = early_found;
      early_take_address = early_found_address;
    end else if (early_result && (early_first_hit || early_none)) begin
      early_take_found   = early_first_hit;
      early_take_address = early_none ? early_end : early_first_address;
    end
    early_take = early_q && next_layer == 3'd0 && next_order[0] == 3'd0 && early_take_address >= range_first[9:0];
  end

  // Address the bank
  always_comb begin
    if (stream_read) begin
      x_read_address = spec_drop ? a_word : first_found ? after_word : stream_word;
    end else if (change_read || ahead_read) begin
      x_read_address = later_start[9:1];
    end else if (peek_read) begin
      x_read_address = peek_word;
    end else if (early_read) begin
      x_read_address = early_now[9:1];
    end else begin
      x_read_address = scout_address[9:1];
    end
  end

  // Step the readers

  assign x_read = x_read_q || early_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_read_q <= 1'b0;
    end else if (launch) begin
      x_read_q <= |next_filled;
    end else begin
      x_read_q <= x_read_q && now_reading;
    end
  end

  // The stream's registers load only at the launch or while the stream
  // reads, so the branches after the launch leave out the test of x_read_q.
  logic reader_clk;

  htf_clock_gate u_reader_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || launch || x_read_q),
    .test_enable (scan_en),
    .gated_clk   (reader_clk)
  );

  always_ff @(posedge reader_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q        <= 1'b0;
      stream_layer     <= '0;
      stream_address   <= '0;
      stream_end       <= '0;
      stream_lead      <= 1'b0;
      stream_end_known <= 1'b0;
      stream_near      <= 1'b0;
      peeked_q         <= 1'b0;
      peeked_word      <= '0;
    end else if (launch) begin
      reading_q        <= |next_filled;
      stream_layer     <= next_layer;
      stream_address   <= early_take ? early_take_address : layer_first[next_layer];
      stream_end       <= layer_end[next_layer];
      stream_lead      <= !(early_take && early_take_found);
      stream_end_known <= 1'b0;
      stream_near      <= 1'b0;
      peeked_q         <= 1'b0;
    end else if (layer_change) begin
      reading_q        <= 1'b1;
      stream_layer     <= later_layer;
      stream_address   <= (change_read || ahead_keep) ? later_after : later_start;
      stream_end       <= later_end;
      stream_lead      <= later_lead;
      stream_end_known <= later_end_known;
      stream_near      <= 1'b0;
      peeked_q         <= 1'b0;
    end else begin
      reading_q        <= now_reading;
      stream_address   <= stream_read ? {now_address[9:1] + 9'd1, 1'b0} : now_address;
      stream_end       <= now_end;
      stream_lead      <= now_lead;
      stream_end_known <= now_end_known;
      stream_near      <= now_near;
      if (peek_read) begin
        peeked_q    <= 1'b1;
        peeked_word <= peek_word;
      end
    end
  end

  // The scout's registers load only at the launch or while the scout is
  // active.
  logic scout_clk;

  htf_clock_gate u_scout_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || launch || scout_q),
    .test_enable (scan_en),
    .gated_clk   (scout_clk)
  );

  always_ff @(posedge scout_clk or negedge rst_n) begin
    if (!rst_n) begin
      scout_q         <= 1'b0;
      scout_layer     <= '0;
      scout_address   <= '0;
      scout_proven    <= '0;
      scout_range_end <= '0;
      found_q         <= '0;
      empty_q         <= '0;
      end_known_q     <= '0;
      scout_tail      <= 1'b0;
      scout_tail_word <= '0;
    end else if (launch) begin
      scout_q         <= next_second_found;
      scout_layer     <= next_second;
      scout_address   <= layer_first[next_second];
      scout_proven    <= layer_first[next_second];
      scout_range_end <= layer_end[next_second];
      found_q         <= '0;
      empty_q         <= '0;
      end_known_q     <= '0;
      scout_tail      <= 1'b0;
    end else begin
      // note the scout's result
      if (scout_done) begin
        found_q[b_layer]     <= scout_first;
        empty_q[b_layer]     <= scout_empty;
        end_known_q[b_layer] <= scout_first && !first_tail;
      end else if (scout_result && {b_word + 9'd1, 1'b0} > scout_proven) begin
        scout_proven <= {b_word + 9'd1, 1'b0};
      end
      if (tail_result) begin
        end_known_q[b_layer] <= tail_end;
      end

      // move the scout on, or to the word after the first window hit's word
      if ((scout_done && !first_tail) || tail_result || (scout_q && x_read_q && layer_change && later_layer == scout_layer)) begin
        scout_q         <= scout_next_found;
        scout_layer     <= scout_next_layer;
        scout_address   <= layer_first[scout_next_layer];
        scout_proven    <= layer_first[scout_next_layer];
        scout_range_end <= end_of(scout_next_layer);
        scout_tail      <= 1'b0;
      end else if (scout_done) begin
        scout_tail      <= 1'b1;
        scout_tail_word <= b_word + 9'd1;
        if (scout_read) begin
          scout_address <= {scout_address[9:1] + 9'd1, 1'b0};
        end
      end else if (scout_read) begin
        scout_address <= {scout_address[9:1] + 9'd1, 1'b0};
      end
    end
  end

  // Note each layer's start and end
  // A layer's gate opens for every scout word of that layer in the data
  // register, and the result is tested inside, because the word's own
  // compares come too late for a gate enable.
  for (genvar j = 0; j < 6; j++) begin : g_scout_note
    logic note_clk;

    htf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (!rst_n || (b_kind == READ_SCOUT && scout_q && b_layer == 3'(j) && !launch)),
      .test_enable (scan_en),
      .gated_clk   (note_clk)
    );

    always_ff @(posedge note_clk or negedge rst_n) begin
      if (!rst_n) begin
        found_address[j] <= '0;
        end_address[j]   <= '0;
      end else begin
        if (scout_done) begin
          found_address[j] <= scout_first_address;
          end_address[j]   <= first_end_address;
        end
        if (tail_result) begin
          end_address[j] <= tail_end_address;
        end
      end
    end
  end

  // Tag the reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_kind    <= READ_NONE;
      a_layer   <= '0;
      a_word    <= '0;
      a_early   <= 1'b0;
      b_early   <= 1'b0;
      a_even_in <= 1'b0;
      a_odd_in  <= 1'b0;
      a_lead    <= 1'b0;
      a_spec    <= 1'b0;
      a_ahead   <= 1'b0;
      a_plain   <= 1'b0;
      a_last    <= 1'b0;
      a_low     <= '0;
      a_high    <= '0;
      b_kind    <= READ_NONE;
      b_layer   <= '0;
      b_word    <= '0;
      b_even_in <= 1'b0;
      b_odd_in  <= 1'b0;
      b_lead    <= 1'b0;
      b_last    <= 1'b0;
      b_low     <= '0;
      b_high    <= '0;
    end else begin
      b_kind    <= a_drop ? READ_NONE : a_kind;
      b_layer   <= a_layer;
      b_word    <= a_word;
      b_even_in <= a_even_in;
      b_odd_in  <= a_odd_in;
      b_lead    <= a_lead;
      b_last    <= a_last;
      b_low     <= a_low;
      b_high    <= a_high;
      a_word    <= x_read_address;
      a_early   <= early_read;
      b_early   <= a_early;
      a_lead    <= change_read ? later_lead : ahead_read ? 1'b0 : now_lead;
      a_spec    <= change_read && !change_sure;
      a_ahead   <= ahead_read;
      a_plain   <= stream_read;
      if (change_read || ahead_read) begin
        a_even_in <= !later_start[0];
        a_odd_in  <= later_odd_in;
        a_last    <= 1'b0;
        a_low     <= low_of(later_layer);
        a_high    <= high_of(later_layer);
      end else if (scout_read) begin
        a_even_in <= {scout_address[9:1], 1'b0} >= scout_range_first &&
                     {scout_address[9:1], 1'b0} < scout_range_end;
        a_odd_in  <= {scout_address[9:1], 1'b1} < scout_range_end;
        a_last    <= {scout_address[9:1] + 9'd1, 1'b0} >= scout_range_end;
        a_low     <= low_of(scout_layer);
        a_high    <= high_of(scout_layer);
      end else if (peek_read) begin
        a_even_in <= 1'b1;
        a_odd_in  <= {peek_word, 1'b1} < stream_end;
        a_last    <= 1'b0;
        a_low     <= low_of(stream_layer);
        a_high    <= high_of(stream_layer);
      end else begin
        a_even_in <= now_even_in;
        a_odd_in  <= now_odd_in;
        a_last    <= 1'b0;
        a_low     <= low_of(stream_layer);
        a_high    <= high_of(stream_layer);
      end
      if (stream_read) begin
        a_kind  <= READ_STREAM;
        a_layer <= now_layer;
      end else if (change_read || ahead_read) begin
        a_kind  <= READ_STREAM;
        a_layer <= later_layer;
      end else if (peek_read) begin
        a_kind  <= READ_PEEK;
        a_layer <= now_layer;
      end else if (scout_read) begin
        a_kind  <= READ_SCOUT;
        a_layer <= scout_layer;
      end else begin
        a_kind  <= READ_NONE;
        a_layer <= now_layer;
      end
    end
  end

  // Follow the start beat
  logic start_2;
  logic start_3;
  logic seed_open;
  logic eos_now;

  // Close in the cycle that finds the last layer's end, not the one after
  logic stream_over;

  assign stream_over = !reading_q || (x_read_q && !now_reading);
  assign eos_now     = seed_open && stream_over && !send && a_kind != READ_STREAM;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_2   <= 1'b0;
      start_3   <= 1'b0;
      seed_open <= 1'b0;
    end else begin
      start_2 <= launch;
      start_3 <= start_2;
      if (start_3) begin
        seed_open <= 1'b1;
      end else if (eos_now) begin
        seed_open <= 1'b0;
      end
    end
  end

  // Launch the broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q   <= 1'b0;
      bc_valid <= 1'b0;
      bc_start <= 1'b0;
      bc_eos   <= 1'b0;
      bc_vote  <= 1'b0;
    end else begin
      hold_q   <= hold_next;
      bc_valid <= send;
      bc_start <= start_3;
      bc_eos   <= eos_now;
      bc_vote  <= send;
    end
  end

  // A hit is held or sent only from the hold register or a stream word, so
  // the gate opens for those. The window tests stay inside, because they
  // come too late for a gate enable.
  logic broadcast_clk;

  htf_clock_gate u_broadcast_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || hold_q || b_stream),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_x     <= '0;
      hold_layer <= '0;
      bc_x       <= '0;
      bc_layer   <= '0;
    end else begin
      if (hold_next) begin
        hold_x     <= (hold_q && even_window) ? even_x : odd_x;
        hold_layer <= b_layer;
      end
      if (send) begin
        bc_x     <= send_x;
        bc_layer <= order_q[send_layer];
      end
    end
  end

  // Keep the next seed's first votes after the lanes' neighbour reads
  // A lane's neighbour reads end four edges after its last vote write, and a
  // hit's vote reads port B six cycles after its beat, so a start beat, one
  // cycle ahead of the seed's first hit, must come five or more cycles after
  // the last hit of the seed before.
  assert property (@(posedge clk) disable iff (!rst_n)
    bc_start |-> !$past(bc_vote, 1) && !$past(bc_vote, 2) && !$past(bc_vote, 3) && !$past(bc_vote, 4));

  // The stream ahead never takes the bank from layer 0's early reads
  // The admission rule leaves the old stream at most four halves to read,
  // which it reads by the third cycle after the accept, and the latency
  // figures count on both early reads.
  assert property (@(posedge clk) disable iff (!rst_n)
    early_q && early_open && !early_done && early_left != 2'd0 && early_now < early_end |-> !x_read_q);

  // No hit is left behind in the hold register
  assert property (@(posedge clk) disable iff (!rst_n) !(hold_q && even_window && odd_window));

  // Count bank reads and window hits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_read   <= 1'b0;
      count_window <= 1'b0;
    end else begin
      count_read   <= x_read_q;
      count_window <= send;
    end
  end

  // Allow the next seed near the end of the stream
  // The next seed is accepted only when this stream's last hit is sure to
  // leave within four cycles of the accept, so that the next seed's first
  // votes come after the lanes' neighbour reads. That holds in the last layer
  // once at most four halves are left after this cycle's launch, in flight,
  // held or unread before the layer's end. That end is the range end, or the
  // first hit above the window once one has been seen. Four halves put the
  // last hit five cycles after this flag, and the accept comes a cycle after
  // the flag.
  //
  // A layer read from an odd address starts with a word of one half. When
  // that half is the layer's first window hit, the lead word read behind it
  // is dropped and read again, which leaves a launch cycle idle. Only three
  // halves are allowed while such a word is still unread. Once it is in
  // flight, its own launch fills the cycle that the count keeps for it.
  always_comb begin
    logic [10:0] left;
    logic        last;
    logic        lead_left;
    left = 11'(hold_q);
    if (b_kind == READ_STREAM) begin
      left = left + 11'(b_even_in) + 11'(b_odd_in);
    end
    if (left != 11'd0) begin
      left = left - 11'd1;
    end
    if (a_kind == READ_STREAM) begin
      left = left + 11'(a_even_in) + 11'(a_odd_in);
    end
    if (reading_q && stream_address < stream_end) begin
      left = left + 11'(stream_end - stream_address);
    end
    last      = !reading_q || stream_layer == last_layer_q || !later_found;
    lead_left = reading_q && stream_lead && stream_address[0];
    closing   = last && (lead_left ? left <= 11'd3 : left <= 11'd4);
  end

  // Hold busy until the lanes have finished with the seed
  logic [3:0] settle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else if (bc_eos) begin
      settle_q <= SETTLE_CYCLES;
    end else if (settle_q != 4'd0) begin
      settle_q <= settle_q - 4'd1;
    end
  end

  assign busy = reading_q || x_read_q || seed_open || start_2 || start_3 || hold_q ||
                a_kind != READ_NONE || b_kind != READ_NONE || bc_eos || settle_q != 4'd0;

  // Queue parameter bus commands
  logic       clear_pending;
  logic [2:0] clear_hits;
  logic [2:0] clear_start;
  logic       scrub_pending;
  logic       config_pending;
  logic       config_sending;
  logic [3:0] config_index;
  logic       send_clear;
  logic       send_scrub;
  logic       send_config;

  assign send_clear  = !prm_request && (counter_clear || clear_pending);
  assign send_scrub  = !prm_request && !counter_clear && !clear_pending && scrub_pending;
  assign send_config = !prm_request && !counter_clear && !clear_pending && !scrub_pending && config_sending;
  assign config_busy = config_pending || config_sending;

  // Restart the lane counts in step with CNT_WINDOW
  // A clear sent in the cycle after the write reaches the lanes' counters
  // together with the hit beat of the write's cycle, so it drops that hit as
  // CNT_WINDOW does. A clear that waits for the seed parameter words carries
  // the number of hit beats broadcast after the write's cycle and before its
  // own, and the lanes restart from that number.
  assign clear_start = counter_clear ? 3'd0 : clear_hits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_hits <= '0;
    end else if (counter_clear) begin
      clear_hits <= 3'(bc_valid);
    end else if (clear_pending) begin
      clear_hits <= clear_hits + 3'(bc_valid);
    end
  end

  // The seed path sends its words in seven cycles at most, and seeds are
  // accepted at least eight cycles apart, so a clear waits seven cycles at
  // most and its count fits.
  assert property (@(posedge clk) disable iff (!rst_n) clear_pending && bc_valid |-> clear_hits != 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending  <= 1'b0;
      scrub_pending  <= 1'b0;
      config_pending <= 1'b0;
      config_sending <= 1'b0;
      config_index   <= '0;
      scrub_sent     <= 1'b0;
    end else begin
      scrub_sent <= send_scrub;
      if (counter_clear) begin
        clear_pending <= prm_request;
      end else if (send_clear) begin
        clear_pending <= 1'b0;
      end
      if (scrub_request) begin
        scrub_pending <= 1'b1;
      end else if (send_scrub) begin
        scrub_pending <= 1'b0;
      end
      if (config_request) begin
        config_pending <= 1'b1;
      end else if (config_pending && !config_sending && config_allowed) begin
        config_pending <= 1'b0;
        config_sending <= 1'b1;
        config_index   <= '0;
      end else if (send_config) begin
        config_index <= config_index + 4'd1;
        if (config_index == 4'd12) begin
          config_sending <= 1'b0;
        end
      end
    end
  end

  // Pick the configuration word
  logic [4:0]  config_addr;
  logic [19:0] config_data;

  always_comb begin
    config_addr = 5'd7;
    config_data = {17'd0, cfg_x_threshold};
    for (int j = 0; j < 6; j++) begin
      if (config_index == 4'(j + 1)) begin
        config_addr = 5'(8 + j);
        config_data = 20'($signed(cfg_step[16*X_LAYER[j] +: 16]));
      end
      if (config_index == 4'(j + 7)) begin
        config_addr = 5'(16 + j);
        config_data = {8'd0, cfg_scale[12*X_LAYER[j] +: 12]};
      end
    end
  end

  // Launch the parameter bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prm_valid <= 1'b0;
    end else begin
      prm_valid <= prm_request || send_clear || send_scrub || send_config;
    end
  end

  // The gate opens exactly when one of the four sources sends, so a word
  // that is neither a request, a clear nor a scrub is a configuration word.
  logic prm_clk;

  htf_clock_gate u_prm_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || prm_request || counter_clear || clear_pending || scrub_pending || config_sending),
    .test_enable (scan_en),
    .gated_clk   (prm_clk)
  );

  always_ff @(posedge prm_clk or negedge rst_n) begin
    if (!rst_n) begin
      prm_addr <= '0;
      prm_data <= '0;
    end else if (prm_request) begin
      prm_addr <= prm_request_addr;
      prm_data <= prm_request_data;
    end else if (send_clear) begin
      prm_addr <= 5'd24;
      prm_data <= {17'd0, clear_start};
    end else if (send_scrub) begin
      prm_addr <= 5'd25;
      prm_data <= '0;
    end else begin
      prm_addr <= config_addr;
      prm_data <= config_data;
    end
  end

endmodule
