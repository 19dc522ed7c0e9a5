// Hit buffer, hit input and coarse indexes

module htf_hit_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  logic              scan_en,

  // hits-in bus
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       hit_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              hit_valid,
  output logic              hit_ready,

  // bus control from the sequencer
  input  logic              hit_open_next,
  input  logic              hit_load_next,
  input  logic              index_clear,
  output logic              hit_end,
  output logic [7:0]        hit_end_number,
  output logic              load_done,
  output logic              load_busy,
  output logic              order_error,
  output logic              bank_full,

  // X stream reads
  input  logic              x_read,
  input  logic [8:0]        x_read_address,
  output logic [31:0]       x_read_data,
  input  logic              x_lookup_end,
  input  logic [6*4-1:0]    x_region_low,
  input  logic [6*4-1:0]    x_region_high,
  output logic [6*10-1:0]   x_range_first,
  output logic [6*10-1:0]   x_range_end,
  input  logic              x_sample_load,
  input  logic [2*3-1:0]    x_sample_layer,
  input  logic [2*16-1:0]   x_sample_low,
  input  logic [2*16-1:0]   x_sample_high,
  output logic [2*10-1:0]   x_sample_first,
  output logic [2*10-1:0]   x_sample_end,

  // stereo reads
  input  logic              uv_read,
  input  logic [8:0]        uv_address,
  output logic              uv_grant,
  output logic [31:0]       uv_data,
  output logic              uv_data_valid,
  input  logic [6*4-1:0]    uv_region_low,
  input  logic [6*4-1:0]    uv_region_high,
  output logic [6*10-1:0]   uv_range_first,
  output logic [6*10-1:0]   uv_range_end,

  // memory BIST
  input  logic              bist_clock_enable,
  input  logic              bist_en,
  input  logic              bist_men,
  input  logic              bist_wen,
  input  logic              bist_ren,
  input  logic [8:0]        bist_addr,
  input  logic [31:0]       bist_din,
  output logic [63:0]       bist_dout
);

  // Take words from the bus
  logic        hit_ready_q;
  logic        load_q;
  logic        take;
  logic        in_valid;
  logic        in_end;
  logic [19:0] in_word;

  assign take = hit_valid && hit_ready_q;
  assign hit_ready = hit_ready_q;
  assign hit_end = take && hit_data[31];
  assign hit_end_number = hit_data[7:0];

  // The mode is registered with ready, so a word always moves under the
  // mode that raised ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_ready_q <= 1'b0;
      load_q      <= 1'b0;
      in_valid    <= 1'b0;
      in_end      <= 1'b0;
    end else begin
      hit_ready_q <= hit_open_next;
      load_q      <= hit_load_next;
      in_valid    <= take && load_q && !hit_data[31];
      in_end      <= take && load_q && hit_data[31];
    end
  end

  // Gate the input word
  // This and the gates below take the place of load enables. They stay open
  // in reset, which a reset held low from time zero needs in simulation.
  logic word_clk;

  htf_clock_gate u_word_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || (take && load_q)),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) in_word <= '0;
    else        in_word <= hit_data[19:0];
  end

  // Check the order
  logic [3:0]  in_layer;
  logic [15:0] in_x;
  logic        in_x_layer;
  logic [2:0]  in_bank_layer;
  logic        in_ordered;
  logic        have_last;
  logic [3:0]  last_layer;
  logic [15:0] last_x;
  logic [9:0]  x_count;
  logic [9:0]  uv_count;
  logic        in_bank_full;

  assign in_layer = in_word[19:16];
  assign in_x = in_word[15:0];

  // Map the layer to its bank
  // The x layers are those whose two low bits are equal, and the layer
  // index inside either bank is the layer number halved.
  assign in_x_layer    = in_layer[0] == in_layer[1];
  assign in_bank_layer = in_layer[3:1];

  assign in_ordered = (in_layer <= 4'd11) &&
                      (!have_last || in_layer > last_layer ||
                       (in_layer == last_layer && in_x >= last_x));
  assign in_bank_full = in_x_layer ? x_count[9] : uv_count[9];

  // Write a hit into its bank
  // The X bank holds two hits a word, the even hit address in the low half.
  // Every write fills the whole word, the odd hit's with the even hit kept
  // in x_last, so the bit mask is never used and BIST covers the write path.
  logic        x_write;
  logic        uv_write;
  logic [8:0]  write_address;
  logic [15:0] write_data;
  logic [15:0] x_partner;
  logic [15:0] x_last;
  logic        x_update;
  logic        uv_update;
  logic        accept;
  logic        store;
  logic        finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_last   <= 1'b0;
      x_write     <= 1'b0;
      uv_write    <= 1'b0;
      order_error <= 1'b0;
      bank_full   <= 1'b0;
      finish      <= 1'b0;
      load_done   <= 1'b0;
    end else begin
      x_write     <= 1'b0;
      uv_write    <= 1'b0;
      order_error <= 1'b0;
      bank_full   <= 1'b0;
      finish      <= in_end;
      load_done   <= finish;
      if (index_clear) begin
        have_last <= 1'b0;
      end else if (in_valid) begin
        if (!in_ordered) begin
          order_error <= 1'b1;
        end else begin
          have_last <= 1'b1;
          if (in_bank_full) begin
            bank_full <= 1'b1;
          end else if (in_x_layer) begin
            x_write <= 1'b1;
          end else begin
            uv_write <= 1'b1;
          end
        end
      end
    end
  end

  assign x_update  = in_valid && in_ordered && !in_bank_full && in_x_layer;
  assign uv_update = in_valid && in_ordered && !in_bank_full && !in_x_layer;
  assign accept    = in_valid && in_ordered && !index_clear;
  assign store     = accept && !in_bank_full;
  assign load_busy = in_valid || in_end || finish || x_write || uv_write;

  // Gate the last hit
  logic last_clk;

  htf_clock_gate u_last_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || accept),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_layer <= '0;
      last_x     <= '0;
    end else begin
      last_layer <= in_layer;
      last_x     <= in_x;
    end
  end

  // Gate the bank write word
  logic write_clk;

  htf_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || store),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_data    <= '0;
    end else begin
      write_address <= in_x_layer ? {1'b0, x_count[8:1]} : uv_count[8:0];
      write_data    <= in_x;
    end
  end

  // Gate the X partner pair
  logic partner_clk;

  htf_clock_gate u_partner_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || (store && in_x_layer)),
    .test_enable (scan_en),
    .gated_clk   (partner_clk)
  );

  always_ff @(posedge partner_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_partner <= '0;
      x_last    <= '0;
    end else begin
      x_partner <= x_count[0] ? x_last : in_x;
      x_last    <= in_x;
    end
  end

  // Gate the hit counts
  logic x_count_clk;
  logic uv_count_clk;

  htf_clock_gate u_x_count_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || index_clear || x_update),
    .test_enable (scan_en),
    .gated_clk   (x_count_clk)
  );

  htf_clock_gate u_uv_count_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || index_clear || uv_update),
    .test_enable (scan_en),
    .gated_clk   (uv_count_clk)
  );

  always_ff @(posedge x_count_clk or negedge rst_n) begin
    if (!rst_n)           x_count <= '0;
    else if (index_clear) x_count <= '0;
    else                  x_count <= x_count + 10'd1;
  end

  always_ff @(posedge uv_count_clk or negedge rst_n) begin
    if (!rst_n)           uv_count <= '0;
    else if (index_clear) uv_count <= '0;
    else                  uv_count <= uv_count + 10'd1;
  end

  // Build the coarse indexes
  logic [96*7-1:0] x_first;
  logic            x_seen;
  logic [6:0]      x_seen_key;
  logic [3*7-1:0]  x_quarter_key;
  logic [96*7-1:0] uv_first;
  logic            uv_seen;
  logic [6:0]      uv_seen_key;
  logic [3*7-1:0]  uv_quarter_key;

  htf_coarse_index u_x_index (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .clear          (index_clear),
    .update         (x_update),
    .update_layer   (in_bank_layer),
    .update_region  (in_x[15:12]),
    .update_address (x_count[8:0]),
    .first          (x_first),
    .seen           (x_seen),
    .seen_key       (x_seen_key),
    .quarter_key    (x_quarter_key)
  );

  htf_sample_index u_x_samples (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (index_clear),
    .update         (x_update),
    .update_layer   (in_bank_layer),
    .update_x       (in_x),
    .update_address (x_count[8:0]),
    .count          (x_count),
    .lookup_load    (x_sample_load),
    .lookup_layer   (x_sample_layer),
    .lookup_low     (x_sample_low),
    .lookup_high    (x_sample_high),
    .lookup_first   (x_sample_first),
    .lookup_end     (x_sample_end)
  );

  htf_coarse_index u_uv_index (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .clear          (index_clear),
    .update         (uv_update),
    .update_layer   (in_bank_layer),
    .update_region  (in_x[15:12]),
    .update_address (uv_count[8:0]),
    .first          (uv_first),
    .seen           (uv_seen),
    .seen_key       (uv_seen_key),
    .quarter_key    (uv_quarter_key)
  );

  // Give the first address of a region
  // Entries past the last hit's key were never written and stand for the hit
  // count, which is also the end of the last layer. The two top address bits
  // come from the quarter keys.
  function automatic logic [1:0] x_quarter(input logic [6:0] key);
    if (key >= x_quarter_key[14 +: 7]) begin
      return 2'd3;
    end else if (key >= x_quarter_key[7 +: 7]) begin
      return 2'd2;
    end else if (key >= x_quarter_key[0 +: 7]) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  function automatic logic [1:0] uv_quarter(input logic [6:0] key);
    if (key >= uv_quarter_key[14 +: 7]) begin
      return 2'd3;
    end else if (key >= uv_quarter_key[7 +: 7]) begin
      return 2'd2;
    end else if (key >= uv_quarter_key[0 +: 7]) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  function automatic logic [9:0] x_address(input logic [6:0] key, input logic [6:0] entry);
    if (!x_seen || key > x_seen_key) begin
      return x_count;
    end
    return {1'b0, x_quarter(key), entry};
  endfunction

  function automatic logic [9:0] uv_address_of(input logic [6:0] key, input logic [6:0] entry);
    if (!uv_seen || key > uv_seen_key) begin
      return uv_count;
    end
    return {1'b0, uv_quarter(key), entry};
  endfunction

  // Look up the X read ranges
  // The end of a range is the first address of the region after it, which
  // for region 15 is region 0 of the next layer, or the hit count after the
  // last layer. Layers 0 to 3 have their bases a cycle early, so each of them
  // looks up its start and then its end through one multiplexer, picked by
  // x_lookup_end, and shows the answer on both outputs.
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      logic [3:0] low;
      logic [3:0] high;
      logic [6:0] low_key;
      logic [6:0] end_key;
      logic [6:0] shared_key;
      logic [6:0] low_entry;
      logic [6:0] end_entry;
      logic [6:0] shared_entry;
      low          = x_region_low[4*j +: 4];
      high         = x_region_high[4*j +: 4];
      low_key      = 7'(16 * j) + 7'(low);
      end_key      = 7'(16 * j) + 7'(high) + 7'd1;
      shared_key   = x_lookup_end ? end_key : low_key;
      low_entry    = '0;
      end_entry    = '0;
      shared_entry = '0;
      for (int r = 0; r < 17; r++) begin
        if (16 * j + r < 96) begin
          if (r < 16 && low == 4'(r)) begin
            low_entry = x_first[7*(16*j + r) +: 7];
          end
          if (r > 0 && high == 4'(r - 1)) begin
            end_entry = x_first[7*(16*j + r) +: 7];
          end
          if (shared_key == 7'(16 * j + r)) begin
            shared_entry = x_first[7*(16*j + r) +: 7];
          end
        end
      end
      if (j < 4) begin
        x_range_first[10*j +: 10] = x_address(shared_key, shared_entry);
        x_range_end[10*j +: 10]   = x_range_first[10*j +: 10];
      end else begin
        x_range_first[10*j +: 10] = x_address(low_key, low_entry);
        x_range_end[10*j +: 10]   = x_address(end_key, end_entry);
      end
    end
  end

  // Look up the stereo read ranges
  // Every layer has its own pair of region selects, so that the stereo pass
  // knows all six ranges at once. The end is found as on the X side.
  always_comb begin
    for (int s = 0; s < 6; s++) begin
      logic [3:0] low;
      logic [3:0] high;
      logic [6:0] low_key;
      logic [6:0] end_key;
      logic [6:0] low_entry;
      logic [6:0] end_entry;
      low       = uv_region_low[4*s +: 4];
      high      = uv_region_high[4*s +: 4];
      low_key   = 7'(16 * s) + 7'(low);
      end_key   = 7'(16 * s) + 7'(high) + 7'd1;
      low_entry = '0;
      end_entry = '0;
      for (int r = 0; r < 17; r++) begin
        if (16 * s + r < 96) begin
          if (r < 16 && low == 4'(r)) begin
            low_entry = uv_first[7*(16*s + r) +: 7];
          end
          if (r > 0 && high == 4'(r - 1)) begin
            end_entry = uv_first[7*(16*s + r) +: 7];
          end
        end
      end
      uv_range_first[10*s +: 10] = uv_address_of(low_key, low_entry);
      uv_range_end[10*s +: 10]   = uv_address_of(end_key, end_entry);
    end
  end

  // Register the read requests
  // The stereo pass is granted whenever no load runs, because loads and
  // stereo reads of one event never overlap. The X stream drives the bank
  // address itself, so that a word steers the read two cycles after its own.
  logic       uv_read_q;
  logic [8:0] uv_read_address_q;
  logic       x_sampled;
  logic       uv_sampled;

  assign uv_grant = uv_read && !load_q && !load_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uv_read_q  <= 1'b0;
      x_sampled  <= 1'b0;
      uv_sampled <= 1'b0;
    end else begin
      uv_read_q  <= uv_grant;
      x_sampled  <= x_read;
      uv_sampled <= uv_read_q;
    end
  end

  // Gate the stereo read address
  logic request_clk;

  htf_clock_gate u_request_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || uv_grant),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) uv_read_address_q <= '0;
    else        uv_read_address_q <= uv_address;
  end

  // Share the bank pins between loads and reads
  logic       x_men;
  logic [8:0] x_addr;
  logic       uv_men;
  logic [8:0] uv_addr;

  assign x_men   = x_write || x_read;
  assign x_addr  = x_write ? write_address : x_read_address;
  assign uv_men  = uv_write || uv_read_q;
  assign uv_addr = uv_write ? write_address : uv_read_address_q;

  // Gate the macro clocks
  // The gates stay off in scan_mode so that no macro is clocked while
  // shifting flops drive its enables.
  logic x_clk;
  logic uv_clk;
  logic bank_bist_clk;

  htf_clock_gate u_x_clock_gate (
    .clk         (clk),
    .enable      (x_men && !scan_mode),
    .test_enable (1'b0),
    .gated_clk   (x_clk)
  );

  htf_clock_gate u_uv_clock_gate (
    .clk         (clk),
    .enable      (uv_men && !scan_mode),
    .test_enable (1'b0),
    .gated_clk   (uv_clk)
  );

  htf_clock_gate u_bist_clock_gate (
    .clk         (clk),
    .enable      (bist_clock_enable && !scan_mode),
    .test_enable (1'b0),
    .gated_clk   (bank_bist_clk)
  );

  // Place the banks
  logic [31:0] x_dout;
  logic [31:0] uv_dout;

  htf_sp_ram u_x_bank (
    .clk       (x_clk),
    .men       (x_men),
    .wen       (x_write),
    .ren       (x_read),
    .addr      (x_addr),
    .din       ({write_data, x_partner}),
    .dout      (x_dout),
    .bist_clk  (bank_bist_clk),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  htf_sp_ram u_uv_bank (
    .clk       (uv_clk),
    .men       (uv_men),
    .wen       (uv_write),
    .ren       (uv_read_q),
    .addr      (uv_addr),
    .din       ({16'd0, write_data}),
    .dout      (uv_dout),
    .bist_clk  (bank_bist_clk),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // Register read data beside the macros
  // BIST reads load the same registers, which feed the march comparator, so
  // the macro outputs go to nothing else.
  logic [31:0] x_data_q;
  logic [31:0] uv_data_q;
  logic        uv_data_valid_q;
  logic        bist_sampled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uv_data_valid_q <= 1'b0;
      bist_sampled    <= 1'b0;
    end else begin
      uv_data_valid_q <= uv_sampled;
      bist_sampled    <= bist_ren;
    end
  end

  // Gate both read data words
  logic x_data_clk;
  logic uv_data_clk;

  htf_clock_gate u_x_data_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || x_sampled || bist_sampled),
    .test_enable (scan_en),
    .gated_clk   (x_data_clk)
  );

  htf_clock_gate u_uv_data_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || uv_sampled || bist_sampled),
    .test_enable (scan_en),
    .gated_clk   (uv_data_clk)
  );

  always_ff @(posedge x_data_clk or negedge rst_n) begin
    if (!rst_n) x_data_q <= '0;
    else        x_data_q <= x_dout;
  end

  always_ff @(posedge uv_data_clk or negedge rst_n) begin
    if (!rst_n) uv_data_q <= '0;
    else        uv_data_q <= uv_dout;
  end

  assign bist_dout     = {uv_data_q, x_data_q};
  assign x_read_data   = x_data_q;
  assign uv_data       = uv_data_q;
  assign uv_data_valid = uv_data_valid_q;

endmodule
