// Sampled index of the X bank

module htf_sample_index (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,
  input  logic              update,
  input  logic [2:0]        update_layer,
  input  logic [15:0]       update_x,
  input  logic [8:0]        update_address,
  input  logic [9:0]        count,
  input  logic              lookup_load,
  input  logic [2*3-1:0]    lookup_layer,
  input  logic [2*16-1:0]   lookup_low,
  input  logic [2*16-1:0]   lookup_high,
  output logic [2*10-1:0]   lookup_first,
  output logic [2*10-1:0]   lookup_end
);

  localparam int SPACING = 4;
  localparam int SAMPLES = 512 / SPACING;
  localparam int SHIFT   = $clog2(SPACING);

  // Record where each layer starts
  // Hits arrive sorted by layer, so every layer between the last hit's layer
  // and this hit's layer starts at this hit's address. Layers above the last
  // hit's layer read as the hit count.
  logic       seen;
  logic [2:0] seen_layer;
  logic [8:0] start_q [6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen       <= 1'b0;
      seen_layer <= '0;
    end else if (clear) begin
      seen <= 1'b0;
    end else if (update) begin
      seen       <= 1'b1;
      seen_layer <= update_layer;
    end
  end

  // Clock each layer start through a gate
  // The gates take the place of load enables. They stay open in reset, which
  // a reset held low from time zero needs in simulation.
  for (genvar l = 0; l < 6; l++) begin : g_start
    logic start_clk;

    htf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (!rst_n || (!clear && update && (!seen || 3'(l) > seen_layer) && 3'(l) <= update_layer)),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) start_q[l] <= '0;
      else        start_q[l] <= update_address;
    end
  end

  // Keep each layer's bounds in flops
  // They change only while hits load, and a lookup comes cycles after the
  // load ends, so registering them takes the address arithmetic out of the
  // lookup path.
  logic [9:0]       layer_start  [7];
  logic [10-SHIFT:0] sample_start [7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 7; l++) begin
        layer_start[l]  <= '0;
        sample_start[l] <= '0;
      end
    end else begin
      for (int l = 0; l < 7; l++) begin
        logic [9:0] address;
        address = (l < 6 && seen && 3'(l) <= seen_layer) ? {1'b0, start_q[l]} : count;
        layer_start[l]  <= address;
        sample_start[l] <= (11-SHIFT)'((11'(address) + 11'(SPACING - 1)) >> SHIFT);
      end
    end
  end

  // Keep the x of every fourth hit
  // Each sample is written once an event, so its flops sit behind a clock
  // gate instead of a multiplexer. The gates stay open in reset, which a
  // reset held low from time zero needs in simulation.
  logic [15:0] sample [SAMPLES];

  localparam int COPIES = 4;
  localparam int GROUP  = SAMPLES / COPIES;

  for (genvar j = 0; j < SAMPLES; j++) begin : g_sample
    logic sample_clk;

    htf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (!rst_n || (update && update_address == 9'(SPACING * j))),
      .test_enable (scan_en),
      .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk or negedge rst_n) begin
      if (!rst_n) sample[j] <= '0;
      else        sample[j] <= update_x;
    end
  end

  // Look up two layers at once
  // Each port takes its layer and window a cycle ahead of the lookup, with
  // the layer's bounds, so that the wide compares start from flops. The
  // samples of a layer lie between its start and the next layer's start,
  // sorted by x. The range starts at the last sample below the window and
  // ends at the first sample above it, so at most four hits lie in the range
  // on either side of the window hits. The lookup registers keep their load
  // enable: they launch the longest paths of the top, into the compares'
  // priority chains, and behind a gate they came a branch later than the
  // answer registers, which cost those paths 0.3 ns.
  //
  // Each port keeps a copy of its window and sample bounds for every group
  // of 32 samples, and a copy feeds only its group's compares. With one copy,
  // each window bit drove about 250 compare inputs across the sample array,
  // and the placement repair strung such a net into a chain of 16 buffers
  // (2.6 ns). Synthesis keeps every register, so the copies stay apart.
  for (genvar p = 0; p < 2; p++) begin : g_lookup
    logic [15:0]       low          [COPIES];
    logic [15:0]       high         [COPIES];
    logic [10-SHIFT:0] first_sample [COPIES];
    logic [10-SHIFT:0] end_sample   [COPIES];
    logic [9:0]        first_address;
    logic [9:0]        end_address;
    logic [SAMPLES-1:0] below;
    logic [SAMPLES-1:0] above;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_address <= '0;
        end_address   <= '0;
        for (int c = 0; c < COPIES; c++) begin
          low[c]          <= '0;
          high[c]         <= '0;
          first_sample[c] <= '0;
          end_sample[c]   <= '0;
        end
      end else if (lookup_load) begin
        first_address <= layer_start[0];
        end_address   <= layer_start[1];
        for (int c = 0; c < COPIES; c++) begin
          low[c]          <= lookup_low[16*p +: 16];
          high[c]         <= lookup_high[16*p +: 16];
          first_sample[c] <= sample_start[0];
          end_sample[c]   <= sample_start[1];
        end
        for (int l = 1; l < 6; l++) begin
          if (lookup_layer[3*p +: 3] == 3'(l)) begin
            first_address <= layer_start[l];
            end_address   <= layer_start[l + 1];
            for (int c = 0; c < COPIES; c++) begin
              first_sample[c] <= sample_start[l];
              end_sample[c]   <= sample_start[l + 1];
            end
          end
        end
      end
    end

    always_comb begin
      for (int j = 0; j < SAMPLES; j++) begin
        logic in_layer;
        in_layer = (11-SHIFT)'(j) >= first_sample[j / GROUP] && (11-SHIFT)'(j) < end_sample[j / GROUP];
        below[j] = in_layer && sample[j] < low[j / GROUP];
        above[j] = in_layer && sample[j] > high[j / GROUP];
      end
    end

    // Pick the last sample below and the first above
    // Within a layer the samples below the window form one run from the
    // layer's first sample and those above it one run to its last, so the
    // last below and the first above are each marked by a single edge, and
    // an OR of the marked addresses replaces a priority chain. The answers
    // are registered here, beside the compares, and the seed path joins them
    // with the coarse index's answers a cycle later.
    logic [SAMPLES-1:0] last_below;
    logic [SAMPLES-1:0] first_above;
    logic [9:0]         below_address;
    logic [9:0]         above_address;

    always_comb begin
      below_address = '0;
      above_address = '0;
      for (int j = 0; j < SAMPLES; j++) begin
        last_below[j]  = below[j] && (j == SAMPLES - 1 || !below[(j + 1) % SAMPLES]);
        first_above[j] = above[j] && (j == 0 || !above[(j + SAMPLES - 1) % SAMPLES]);
        below_address  = below_address | (last_below[j] ? 10'(SPACING * j) : 10'd0);
        above_address  = above_address | (first_above[j] ? 10'(SPACING * j) : 10'd0);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lookup_first[10*p +: 10] <= '0;
        lookup_end[10*p +: 10]   <= '0;
      end else begin
        lookup_first[10*p +: 10] <= |below ? below_address : first_address;
        lookup_end[10*p +: 10]   <= |above ? above_address : end_address;
      end
    end
  end

endmodule
