// Naivasha-HTF core

// Set the lanes a partition for the whole build. The partitions read the same
// macro, so they always have the top's lane count.
`ifndef HTF_LANES
`define HTF_LANES 3
`endif

module naivasha_htf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        bist_done,
  output logic        bist_fail,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  output logic [63:0] cand_data,
  output logic        cand_valid,
  input  logic        cand_ready,
  input  logic [31:0] hit_data,
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [63:0] seed_data,
  input  logic        seed_valid,
  output logic        seed_ready
);

  localparam int LANES = `HTF_LANES;

  localparam int UV_LAYER [6] = '{1, 2, 5, 6, 9, 10};

  // Tie off the scan outputs, which are stitched after synthesis
  assign scan_out = '0;

  // Release the resets and pick the APB clock
  logic core_rst_n;
  logic apb_clk;
  logic apb_rst_n;

  htf_reset_ctrl u_reset_ctrl (
    .clk        (clk),
    .pclk       (pclk),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .scan_mode  (scan_mode),
    .core_rst_n (core_rst_n),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n)
  );

  // Bridge APB into the core clock
  logic        acc_valid;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        acc_error;
  logic        core_bist_done;
  logic        core_bist_fail;

  htf_apb_bridge u_apb_bridge (
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .clk            (clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .core_rst_n     (core_rst_n),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .acc_error      (acc_error),
    .core_bist_done (core_bist_done),
    .core_bist_fail (core_bist_fail)
  );

  // Keep registers and counters
  logic              cfg_run;
  logic [2:0]        cfg_x_threshold;
  logic [2:0]        cfg_uv_threshold;
  logic [12*16-1:0]  cfg_dz;
  logic [12*16-1:0]  cfg_cq;
  logic [12*16-1:0]  cfg_step;
  logic [12*16-1:0]  cfg_win;
  logic [12*16-1:0]  cfg_dzb;
  logic [12*12-1:0]  cfg_scale;
  logic              cfg_written;
  logic              bist_start;
  logic              counter_clear;
  logic              order_error;
  logic              bank_full;
  logic              status_mismatch;
  logic              status_running;
  logic              seed_taken;
  logic              record_delivered;
  logic              count_read;
  logic              count_window;
  logic [3:0]        lane_select;
  logic [31:0]       lane_count;
  logic              bist_pending;
  logic              bist_running;
  logic              bist_finished;
  logic [31:0]       bist_cycles;
  logic [16*32-1:0]  bist_result;

  htf_regs #(.LANES(LANES)) u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .acc_valid          (acc_valid),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_done           (acc_done),
    .acc_rdata          (acc_rdata),
    .acc_error          (acc_error),
    .cfg_run            (cfg_run),
    .cfg_x_threshold    (cfg_x_threshold),
    .cfg_uv_threshold   (cfg_uv_threshold),
    .cfg_dz             (cfg_dz),
    .cfg_cq             (cfg_cq),
    .cfg_step           (cfg_step),
    .cfg_win            (cfg_win),
    .cfg_dzb            (cfg_dzb),
    .cfg_scale          (cfg_scale),
    .cfg_written        (cfg_written),
    .bist_start         (bist_start),
    .counter_clear      (counter_clear),
    .status_order       (order_error),
    .status_bank_full   (bank_full),
    .status_mismatch    (status_mismatch),
    .status_running     (status_running),
    .status_bist_busy   (bist_pending || bist_running),
    .status_x_overflow  (cand_valid && cand_ready && cand_data[3]),
    .status_uv_overflow (cand_valid && cand_ready && cand_data[4]),
    .count_seed         (seed_taken),
    .count_record       (record_delivered),
    .count_read         (count_read),
    .count_window       (count_window),
    .lane_select        (lane_select),
    .lane_count         (lane_count),
    .bist_done          (core_bist_done),
    .bist_fail          (core_bist_fail),
    .bist_pending       (bist_pending),
    .bist_running       (bist_running),
    .bist_cycles        (bist_cycles),
    .bist_result        (bist_result)
  );

  // Connect the partitions
  logic                 bc_valid;
  logic                 bc_start;
  logic                 bc_eos;
  logic [15:0]          bc_x;
  logic [2:0]           bc_layer;
  logic                 bc_vote;
  logic                 prm_valid;
  logic [4:0]           prm_addr;
  logic [19:0]          prm_data;
  logic [1:0]           prm_cnt_sel;
  logic [3:0]           pk_valid;
  logic [3:0]           pk_found;
  logic [4*4-1:0]       pk_hyp;
  logic [4*8-1:0]       pk_bin;
  logic [4*3-1:0]       pk_layers;
  logic [4*4-1:0]       pk_votes;
  logic [3:0]           pk_overflow;
  logic [3:0]           pk_busy;
  logic [4*32-1:0]      pk_cnt;
  logic                 part_run;
  logic [3:0]           part_done;
  logic [4*LANES-1:0]   part_fail;
  logic [4*LANES*10-1:0] part_addr;
  // Partition scan outputs join the top chains after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]          part_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Run the memory BIST
  logic              drained;
  logic              bank_clock_enable;
  logic              bank_bist_en;
  logic              bank_men;
  logic              bank_wen;
  logic              bank_ren;
  logic [8:0]        bank_addr;
  logic [31:0]       bank_din;
  logic [63:0]       bank_dout;
  logic              stereo_clock_enable;
  logic              stereo_bist_en;
  logic              stereo_a_men;
  logic              stereo_a_wen;
  logic              stereo_a_ren;
  logic [7:0]        stereo_a_addr;
  logic [15:0]       stereo_a_din;
  logic              stereo_b_men;
  logic              stereo_b_wen;
  logic              stereo_b_ren;
  logic [7:0]        stereo_b_addr;
  logic [15:0]       stereo_b_din;
  logic [31:0]       stereo_a_dout;
  logic [31:0]       stereo_b_dout;

  htf_bist_ctrl #(.LANES(LANES)) u_bist_ctrl (
    .clk                 (clk),
    .scan_en             (scan_en),
    .rst_n               (core_rst_n),
    .start               (bist_start),
    .pending             (bist_pending),
    .drained             (drained),
    .running             (bist_running),
    .finished            (bist_finished),
    .part_run            (part_run),
    .part_done           (part_done),
    .part_fail           (part_fail),
    .part_addr           (part_addr),
    .bank_clock_enable   (bank_clock_enable),
    .bank_bist_en        (bank_bist_en),
    .bank_men            (bank_men),
    .bank_wen            (bank_wen),
    .bank_ren            (bank_ren),
    .bank_addr           (bank_addr),
    .bank_din            (bank_din),
    .bank_dout           (bank_dout),
    .stereo_clock_enable (stereo_clock_enable),
    .stereo_bist_en      (stereo_bist_en),
    .stereo_a_men        (stereo_a_men),
    .stereo_a_wen        (stereo_a_wen),
    .stereo_a_ren        (stereo_a_ren),
    .stereo_a_addr       (stereo_a_addr),
    .stereo_a_din        (stereo_a_din),
    .stereo_b_men        (stereo_b_men),
    .stereo_b_wen        (stereo_b_wen),
    .stereo_b_ren        (stereo_b_ren),
    .stereo_b_addr       (stereo_b_addr),
    .stereo_b_din        (stereo_b_din),
    .stereo_a_dout       (stereo_a_dout),
    .stereo_b_dout       (stereo_b_dout),
    .done                (core_bist_done),
    .fail                (core_bist_fail),
    .cycles              (bist_cycles),
    .result              (bist_result)
  );

  // Load and read the hit buffer
  logic              hit_open_next;
  logic              hit_load_next;
  logic              index_clear;
  logic              hit_end;
  logic [7:0]        hit_end_number;
  logic              load_done;
  logic              load_busy;
  logic              x_read;
  logic [8:0]        x_read_address;
  logic [31:0]       x_read_data;
  logic              x_lookup_end;
  logic [6*4-1:0]    x_region_low;
  logic [6*4-1:0]    x_region_high;
  logic [6*10-1:0]   x_range_first;
  logic [6*10-1:0]   x_range_end;
  logic              x_sample_load;
  logic [2*3-1:0]    x_sample_layer;
  logic [2*16-1:0]   x_sample_low;
  logic [2*16-1:0]   x_sample_high;
  logic [2*10-1:0]   x_sample_first;
  logic [2*10-1:0]   x_sample_end;
  logic              uv_read;
  logic [8:0]        uv_address;
  logic              uv_grant;
  logic [31:0]       uv_data;
  logic              uv_data_valid;
  logic [6*4-1:0]    uv_region_low;
  logic [6*4-1:0]    uv_region_high;
  logic [6*10-1:0]   uv_range_first;
  logic [6*10-1:0]   uv_range_end;

  htf_hit_buffer u_hit_buffer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .hit_data          (hit_data),
    .hit_valid         (hit_valid),
    .hit_ready         (hit_ready),
    .hit_open_next     (hit_open_next),
    .hit_load_next     (hit_load_next),
    .index_clear       (index_clear),
    .hit_end           (hit_end),
    .hit_end_number    (hit_end_number),
    .load_done         (load_done),
    .load_busy         (load_busy),
    .order_error       (order_error),
    .bank_full         (bank_full),
    .x_read            (x_read),
    .x_read_address    (x_read_address),
    .x_read_data       (x_read_data),
    .x_lookup_end      (x_lookup_end),
    .x_region_low      (x_region_low),
    .x_region_high     (x_region_high),
    .x_range_first     (x_range_first),
    .x_range_end       (x_range_end),
    .x_sample_load     (x_sample_load),
    .x_sample_layer    (x_sample_layer),
    .x_sample_low      (x_sample_low),
    .x_sample_high     (x_sample_high),
    .x_sample_first    (x_sample_first),
    .x_sample_end      (x_sample_end),
    .uv_read           (uv_read),
    .uv_address        (uv_address),
    .uv_grant          (uv_grant),
    .uv_data           (uv_data),
    .uv_data_valid     (uv_data_valid),
    .uv_region_low     (uv_region_low),
    .uv_region_high    (uv_region_high),
    .uv_range_first    (uv_range_first),
    .uv_range_end      (uv_range_end),
    .bist_clock_enable (bank_clock_enable),
    .bist_en           (bank_bist_en),
    .bist_men          (bank_men),
    .bist_wen          (bank_wen),
    .bist_ren          (bank_ren),
    .bist_addr         (bank_addr),
    .bist_din          (bank_din),
    .bist_dout         (bank_dout)
  );

  // Admit seeds and extrapolate
  logic              seed_drop_next;
  logic              seed_admit_next;
  logic              tag_restart;
  logic              seed_end;
  logic [7:0]        seed_end_number;
  logic              tags_used;
  logic              seed_busy;
  logic              stream_closing;
  logic [2:0]        queue_count;
  logic              record_push;
  logic              record_take;
  logic [63:0]       record;
  logic              records_pending;
  logic [15:0]       stereo_free_in;
  logic              launch;
  logic              early_start;
  logic              early_open;
  logic [9:0]        early_first;
  logic [9:0]        early_end;
  logic [6*10-1:0]   range_first;
  logic [6*10-1:0]   range_end;
  logic [6*16-1:0]   window_low;
  logic [6*16-1:0]   window_high;
  logic              prm_request;
  logic [4:0]        prm_request_addr;
  logic [19:0]       prm_request_data;
  logic              stereo_seed_valid;
  logic [5:0]        stereo_seed_tag;
  logic [7:0]        stereo_seed_id;
  logic              stereo_base_valid;
  logic [1:0]        stereo_base_pair;
  logic [2*20-1:0]   stereo_base;

  htf_seed_path #(.LANES(LANES)) u_seed_path (
    .clk                (clk),
    .scan_en            (scan_en),
    .rst_n              (core_rst_n),
    .seed_data          (seed_data),
    .seed_valid         (seed_valid),
    .seed_ready         (seed_ready),
    .seed_drop_next     (seed_drop_next),
    .seed_admit_next    (seed_admit_next),
    .tag_restart        (tag_restart),
    .seed_end           (seed_end),
    .seed_end_number    (seed_end_number),
    .seed_taken         (seed_taken),
    .tags_used          (tags_used),
    .busy               (seed_busy),
    .stream_closing     (stream_closing),
    .queue_count        (queue_count),
    .record_push        (record_push),
    .records_pending    (records_pending),
    .stereo_free_in     (stereo_free_in),
    .cfg_dz             (cfg_dz),
    .cfg_cq             (cfg_cq),
    .cfg_step           (cfg_step),
    .cfg_win            (cfg_win),
    .x_lookup_end       (x_lookup_end),
    .x_region_low       (x_region_low),
    .x_region_high      (x_region_high),
    .x_range_first      (x_range_first),
    .x_range_end        (x_range_end),
    .x_sample_load      (x_sample_load),
    .x_sample_layer     (x_sample_layer),
    .x_sample_low       (x_sample_low),
    .x_sample_high      (x_sample_high),
    .x_sample_first     (x_sample_first),
    .x_sample_end       (x_sample_end),
    .launch             (launch),
    .early_start        (early_start),
    .early_open         (early_open),
    .early_first        (early_first),
    .early_end          (early_end),
    .range_first        (range_first),
    .range_end          (range_end),
    .window_low         (window_low),
    .window_high        (window_high),
    .prm_request        (prm_request),
    .prm_request_addr   (prm_request_addr),
    .prm_request_data   (prm_request_data),
    .stereo_seed_valid  (stereo_seed_valid),
    .stereo_seed_tag    (stereo_seed_tag),
    .stereo_seed_id     (stereo_seed_id),
    .stereo_base_valid  (stereo_base_valid),
    .stereo_base_pair   (stereo_base_pair),
    .stereo_base        (stereo_base)
  );

  // Keep the sampled index still around its lookups
  // The samples are written only while hits load, and the constraints time
  // their paths to the lookup registers over two cycles, so no seed may be
  // in its steps during a load or in the two cycles after one.
  assert property (@(posedge clk) disable iff (!core_rst_n)
    seed_busy |-> !load_busy && !$past(load_busy) && !$past(load_busy, 2));

  // Stream the X bank and drive the parameter bus
  logic stream_busy;
  logic part_scrub_request;
  logic part_scrub_sent;
  logic config_request;
  logic config_allowed;
  logic config_busy;

  htf_stream u_stream (
    .clk                (clk),
    .scan_en            (scan_en),
    .rst_n              (core_rst_n),
    .launch             (launch),
    .early_start        (early_start),
    .early_open         (early_open),
    .early_first        (early_first),
    .early_end          (early_end),
    .range_first        (range_first),
    .range_end          (range_end),
    .window_low         (window_low),
    .window_high        (window_high),
    .closing            (stream_closing),
    .busy               (stream_busy),
    .x_read             (x_read),
    .x_read_address     (x_read_address),
    .x_read_data        (x_read_data),
    .bc_valid           (bc_valid),
    .bc_start           (bc_start),
    .bc_eos             (bc_eos),
    .bc_x               (bc_x),
    .bc_layer           (bc_layer),
    .bc_vote            (bc_vote),
    .prm_request        (prm_request),
    .prm_request_addr   (prm_request_addr),
    .prm_request_data   (prm_request_data),
    .counter_clear      (counter_clear),
    .scrub_request      (part_scrub_request),
    .scrub_sent         (part_scrub_sent),
    .config_request     (config_request),
    .config_allowed     (config_allowed),
    .config_busy        (config_busy),
    .cfg_x_threshold    (cfg_x_threshold),
    .cfg_step           (cfg_step),
    .cfg_scale          (cfg_scale),
    .prm_valid          (prm_valid),
    .prm_addr           (prm_addr),
    .prm_data           (prm_data),
    .count_read         (count_read),
    .count_window       (count_window)
  );

  // Sequence the events
  logic stereo_busy;
  logic stereo_bank_busy;
  logic stereo_scrub;
  logic [7:0] event_number;
  logic event_bank_full;

  htf_sequencer u_sequencer (
    .clk                (clk),
    .scan_en            (scan_en),
    .rst_n              (core_rst_n),
    .cfg_run            (cfg_run),
    .cfg_written        (cfg_written),
    .hit_end            (hit_end),
    .hit_end_number     (hit_end_number),
    .load_done          (load_done),
    .load_busy          (load_busy),
    .bank_full          (bank_full),
    .hit_open_next      (hit_open_next),
    .hit_load_next      (hit_load_next),
    .index_clear        (index_clear),
    .seed_end           (seed_end),
    .seed_end_number    (seed_end_number),
    .seed_waiting       (seed_valid && !seed_data[63]),
    .tags_used          (tags_used),
    .seed_drop_next     (seed_drop_next),
    .seed_admit_next    (seed_admit_next),
    .tag_restart        (tag_restart),
    .seed_busy          (seed_busy),
    .stream_busy        (stream_busy),
    .records_pending    (records_pending),
    .pk_busy            (pk_busy),
    .stereo_busy        (stereo_busy),
    .stereo_bank_busy   (stereo_bank_busy),
    .part_scrub_request (part_scrub_request),
    .part_scrub_sent    (part_scrub_sent),
    .stereo_scrub       (stereo_scrub),
    .config_request     (config_request),
    .config_allowed     (config_allowed),
    .config_busy        (config_busy),
    .bist_pending       (bist_pending),
    .bist_finished      (bist_finished),
    .drained            (drained),
    .event_number       (event_number),
    .event_bank_full    (event_bank_full),
    .status_mismatch    (status_mismatch),
    .status_running     (status_running)
  );

  // Select the lane whose hit count is read
  // prm_cnt_sel leaves from a register and the partition registers it and its
  // pk_cnt, so the count is picked from the partition outputs without a
  // further register to stay valid three cycles after lane_select moves.
  logic [1:0] count_lane;
  logic [1:0] count_part;

  always_comb begin
    count_lane = '0;
    count_part = '0;
    for (int k = 0; k < 4 * LANES; k++) begin
      if (lane_select == 4'(k)) begin
        count_lane = 2'(k % LANES);
        count_part = 2'(k / LANES);
      end
    end
  end

  logic [1:0] count_part_1;
  logic [1:0] count_part_2;
  logic [1:0] count_part_3;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prm_cnt_sel  <= '0;
      count_part_1 <= '0;
      count_part_2 <= '0;
      count_part_3 <= '0;
    end else begin
      prm_cnt_sel  <= count_lane;
      count_part_1 <= count_part;
      count_part_2 <= count_part_1;
      count_part_3 <= count_part_2;
    end
  end

  assign lane_count = pk_cnt[32*count_part_3 +: 32];

  // Place the partitions
  htf_part u_part0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .part_id     (2'd0),
    .bc_valid    (bc_valid),
    .bc_start    (bc_start),
    .bc_eos      (bc_eos),
    .bc_x        (bc_x),
    .bc_layer    (bc_layer),
    .bc_vote     (bc_vote),
    .prm_valid   (prm_valid),
    .prm_addr    (prm_addr),
    .prm_data    (prm_data),
    .prm_cnt_sel (prm_cnt_sel),
    .pk_valid    (pk_valid[0]),
    .pk_found    (pk_found[0]),
    .pk_hyp      (pk_hyp[0 +: 4]),
    .pk_bin      (pk_bin[0 +: 8]),
    .pk_layers   (pk_layers[0 +: 3]),
    .pk_votes    (pk_votes[0 +: 4]),
    .pk_overflow (pk_overflow[0]),
    .pk_busy     (pk_busy[0]),
    .pk_cnt      (pk_cnt[0 +: 32]),
    .bist_run    (part_run),
    .bist_done   (part_done[0]),
    .bist_fail   (part_fail[0 +: LANES]),
    .bist_addr   (part_addr[0 +: 10*LANES]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0 +: 4]),
    .scan_out    (part_scan_out[0 +: 4])
  );

  htf_part u_part1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .part_id     (2'd1),
    .bc_valid    (bc_valid),
    .bc_start    (bc_start),
    .bc_eos      (bc_eos),
    .bc_x        (bc_x),
    .bc_layer    (bc_layer),
    .bc_vote     (bc_vote),
    .prm_valid   (prm_valid),
    .prm_addr    (prm_addr),
    .prm_data    (prm_data),
    .prm_cnt_sel (prm_cnt_sel),
    .pk_valid    (pk_valid[1]),
    .pk_found    (pk_found[1]),
    .pk_hyp      (pk_hyp[4 +: 4]),
    .pk_bin      (pk_bin[8 +: 8]),
    .pk_layers   (pk_layers[3 +: 3]),
    .pk_votes    (pk_votes[4 +: 4]),
    .pk_overflow (pk_overflow[1]),
    .pk_busy     (pk_busy[1]),
    .pk_cnt      (pk_cnt[32 +: 32]),
    .bist_run    (part_run),
    .bist_done   (part_done[1]),
    .bist_fail   (part_fail[LANES +: LANES]),
    .bist_addr   (part_addr[10*LANES +: 10*LANES]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4 +: 4]),
    .scan_out    (part_scan_out[4 +: 4])
  );

  htf_part u_part2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .part_id     (2'd2),
    .bc_valid    (bc_valid),
    .bc_start    (bc_start),
    .bc_eos      (bc_eos),
    .bc_x        (bc_x),
    .bc_layer    (bc_layer),
    .bc_vote     (bc_vote),
    .prm_valid   (prm_valid),
    .prm_addr    (prm_addr),
    .prm_data    (prm_data),
    .prm_cnt_sel (prm_cnt_sel),
    .pk_valid    (pk_valid[2]),
    .pk_found    (pk_found[2]),
    .pk_hyp      (pk_hyp[8 +: 4]),
    .pk_bin      (pk_bin[16 +: 8]),
    .pk_layers   (pk_layers[6 +: 3]),
    .pk_votes    (pk_votes[8 +: 4]),
    .pk_overflow (pk_overflow[2]),
    .pk_busy     (pk_busy[2]),
    .pk_cnt      (pk_cnt[64 +: 32]),
    .bist_run    (part_run),
    .bist_done   (part_done[2]),
    .bist_fail   (part_fail[2*LANES +: LANES]),
    .bist_addr   (part_addr[20*LANES +: 10*LANES]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[8 +: 4]),
    .scan_out    (part_scan_out[8 +: 4])
  );

  htf_part u_part3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .part_id     (2'd3),
    .bc_valid    (bc_valid),
    .bc_start    (bc_start),
    .bc_eos      (bc_eos),
    .bc_x        (bc_x),
    .bc_layer    (bc_layer),
    .bc_vote     (bc_vote),
    .prm_valid   (prm_valid),
    .prm_addr    (prm_addr),
    .prm_data    (prm_data),
    .prm_cnt_sel (prm_cnt_sel),
    .pk_valid    (pk_valid[3]),
    .pk_found    (pk_found[3]),
    .pk_hyp      (pk_hyp[12 +: 4]),
    .pk_bin      (pk_bin[24 +: 8]),
    .pk_layers   (pk_layers[9 +: 3]),
    .pk_votes    (pk_votes[12 +: 4]),
    .pk_overflow (pk_overflow[3]),
    .pk_busy     (pk_busy[3]),
    .pk_cnt      (pk_cnt[96 +: 32]),
    .bist_run    (part_run),
    .bist_done   (part_done[3]),
    .bist_fail   (part_fail[3*LANES +: LANES]),
    .bist_addr   (part_addr[30*LANES +: 10*LANES]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[12 +: 4]),
    .scan_out    (part_scan_out[12 +: 4])
  );

  // Merge the partition reports
  logic       cand_x_valid;
  logic       cand_x_found;
  logic       cand_x_overflow;
  logic [3:0] cand_x_hyp;
  logic [7:0] cand_x_bin;
  logic [2:0] cand_x_layers;
  logic [3:0] cand_x_votes;

  htf_merge u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .pk_valid      (pk_valid),
    .pk_found      (pk_found),
    .pk_overflow   (pk_overflow),
    .pk_hyp        (pk_hyp),
    .pk_bin        (pk_bin),
    .pk_layers     (pk_layers),
    .pk_votes      (pk_votes),
    .cand_valid    (cand_x_valid),
    .cand_found    (cand_x_found),
    .cand_overflow (cand_x_overflow),
    .cand_hyp      (cand_x_hyp),
    .cand_bin      (cand_x_bin),
    .cand_layers   (cand_x_layers),
    .cand_votes    (cand_x_votes)
  );

  // Pick the stereo layers' constants
  logic [6*16-1:0] uv_step;
  logic [6*16-1:0] uv_win;
  logic [6*16-1:0] uv_dzb;
  logic [6*12-1:0] uv_scale;

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      uv_step[16*s +: 16]  = cfg_step[16*UV_LAYER[s] +: 16];
      uv_win[16*s +: 16]   = cfg_win[16*UV_LAYER[s] +: 16];
      uv_dzb[16*s +: 16]   = cfg_dzb[16*UV_LAYER[s] +: 16];
      uv_scale[12*s +: 12] = cfg_scale[12*UV_LAYER[s] +: 12];
    end
  end

  // Gate the stereo macro clocks
  logic stereo_ram_active;
  logic stereo_clk;
  logic stereo_bist_clk;

  htf_clock_gate u_stereo_clock_gate (
    .clk         (clk),
    .enable      (stereo_ram_active && !scan_mode),
    .test_enable (1'b0),
    .gated_clk   (stereo_clk)
  );

  htf_clock_gate u_stereo_bist_clock_gate (
    .clk         (clk),
    .enable      (stereo_clock_enable && !scan_mode),
    .test_enable (1'b0),
    .gated_clk   (stereo_bist_clk)
  );

  // Run the stereo pass
  htf_stereo u_stereo (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_n            (core_rst_n),
    .ram_clk          (stereo_clk),
    .seed_valid       (stereo_seed_valid),
    .seed_tag         (stereo_seed_tag),
    .seed_id          (stereo_seed_id),
    .seed_event       (event_number),
    .seed_bank_full   (event_bank_full),
    .base_valid       (stereo_base_valid),
    .base_pair        (stereo_base_pair),
    .base             (stereo_base),
    .cand_valid       (cand_x_valid),
    .cand_found       (cand_x_found),
    .cand_overflow    (cand_x_overflow),
    .cand_hyp         (cand_x_hyp),
    .cand_bin         (cand_x_bin),
    .cand_layers      (cand_x_layers),
    .cand_votes       (cand_x_votes),
    .uv_threshold     (cfg_uv_threshold),
    .step             (uv_step),
    .win              (uv_win),
    .dzb              (uv_dzb),
    .scale            (uv_scale),
    .region_low       (uv_region_low),
    .region_high      (uv_region_high),
    .range_first      (uv_range_first),
    .range_end        (uv_range_end),
    .uv_read          (uv_read),
    .uv_address       (uv_address),
    .uv_grant         (uv_grant),
    .uv_data          (uv_data),
    .uv_data_valid    (uv_data_valid),
    .scrub            (stereo_scrub),
    .busy             (stereo_busy),
    .bank_busy        (stereo_bank_busy),
    .record_valid     (record_push),
    .record_take      (record_take),
    .record           (record),
    .ram_active       (stereo_ram_active),
    .bist_clk         (stereo_bist_clk),
    .bist_en          (stereo_bist_en),
    .a_bist_men       (stereo_a_men),
    .a_bist_wen       (stereo_a_wen),
    .a_bist_ren       (stereo_a_ren),
    .a_bist_addr      (stereo_a_addr),
    .a_bist_din       (stereo_a_din),
    .b_bist_men       (stereo_b_men),
    .b_bist_wen       (stereo_b_wen),
    .b_bist_ren       (stereo_b_ren),
    .b_bist_addr      (stereo_b_addr),
    .b_bist_din       (stereo_b_din),
    .a_dout           (stereo_a_dout),
    .b_dout           (stereo_b_dout),
    .free_in          (stereo_free_in)
  );

  // Queue the records
  htf_out_queue u_out_queue (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (core_rst_n),
    .push       (record_push),
    .next_data  (record),
    .take       (record_take),
    .count      (queue_count),
    .cand_data  (cand_data),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .delivered  (record_delivered)
  );

endmodule
