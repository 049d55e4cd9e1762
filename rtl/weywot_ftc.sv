module weywot_ftc #(
  parameter int RS_ENGINES = 2
) (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic [47:0] frl_rx_data,
  input  logic        frl_rx_valid,
  output logic [3:0]  frl_lane_lock,

  input  logic        pix_clk,
  input  logic        pix_rst_n,
  output logic [59:0] tmds_data,
  input  logic        tmds_ready,
  output logic [23:0] pll_freq_word,
  output logic        pll_freq_load,
  input  logic        pll_lock,

  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  // address bits 1:0, the top data byte and its strobe are never read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        cfg_irq,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  // the chains are stitched by the flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  localparam logic [23:0] NOMINAL_WORD = 24'h4A4000;

  // The pix copy of the configuration resets to zero, so the vector crosses
  // as its difference from the reset values. A pix domain in reset then
  // decodes to the reset configuration. Horizontal values travel without
  // bit 0.
  localparam int CONFIG_WIDTH = 143;
  localparam logic [CONFIG_WIDTH-1:0] CONFIG_RESET = {
    5'h0D,
    12'd1920,
    11'd88,
    11'd44,
    11'd148,
    12'd2160,
    12'd8,
    12'd10,
    12'd72,
    NOMINAL_WORD,
    13'd4096,
    4'd4,
    4'd8
  };

  localparam int LINK_SNAPSHOT_WIDTH = 152;
  localparam int PIX_SNAPSHOT_WIDTH = 108;

  // clocks and resets
  logic link_clock;
  logic pix_clock;
  logic cfg_clock;
  logic link_reset_n;
  logic cfg_reset_n;
  // also the asynchronous reset of the PLL output registers
  // verilator lint_off SYNCASYNCNET
  logic pix_reset_n;
  // verilator lint_on SYNCASYNCNET

  clock_mux u_link_clk_mux (
    .func_clk  (link_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (link_clock)
  );

  clock_mux u_pix_clk_mux (
    .func_clk  (pix_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (pix_clock)
  );

  clock_mux u_cfg_clk_mux (
    .func_clk  (cfg_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (cfg_clock)
  );

  reset_sync u_link_rst_sync (
    .clk       (link_clock),
    .rst_n_in  (link_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (link_reset_n)
  );

  reset_sync u_pix_rst_sync (
    .clk       (pix_clock),
    .rst_n_in  (pix_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (pix_reset_n)
  );

  reset_sync u_cfg_rst_sync (
    .clk       (cfg_clock),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_reset_n)
  );

  // lane front ends
  logic [3:0]  lane_valid;
  logic [63:0] lane_data;
  logic [3:0]  lane_start;
  logic [3:0]  lane_locked;
  logic [3:0]  lane_hdr_error;

  frl_lane_rx #(
    .LANE (0)
  ) u_lane0 (
    .clk        (link_clock),
    .rst_n      (link_reset_n),
    .rx_bits    (frl_rx_data[11:0]),
    .rx_valid   (frl_rx_valid),
    .char_valid (lane_valid[0]),
    .char_data  (lane_data[15:0]),
    .char_start (lane_start[0]),
    .locked     (lane_locked[0]),
    .hdr_error  (lane_hdr_error[0])
  );

  frl_lane_rx #(
    .LANE (1)
  ) u_lane1 (
    .clk        (link_clock),
    .rst_n      (link_reset_n),
    .rx_bits    (frl_rx_data[23:12]),
    .rx_valid   (frl_rx_valid),
    .char_valid (lane_valid[1]),
    .char_data  (lane_data[31:16]),
    .char_start (lane_start[1]),
    .locked     (lane_locked[1]),
    .hdr_error  (lane_hdr_error[1])
  );

  frl_lane_rx #(
    .LANE (2)
  ) u_lane2 (
    .clk        (link_clock),
    .rst_n      (link_reset_n),
    .rx_bits    (frl_rx_data[35:24]),
    .rx_valid   (frl_rx_valid),
    .char_valid (lane_valid[2]),
    .char_data  (lane_data[47:32]),
    .char_start (lane_start[2]),
    .locked     (lane_locked[2]),
    .hdr_error  (lane_hdr_error[2])
  );

  frl_lane_rx #(
    .LANE (3)
  ) u_lane3 (
    .clk        (link_clock),
    .rst_n      (link_reset_n),
    .rx_bits    (frl_rx_data[47:36]),
    .rx_valid   (frl_rx_valid),
    .char_valid (lane_valid[3]),
    .char_data  (lane_data[63:48]),
    .char_start (lane_start[3]),
    .locked     (lane_locked[3]),
    .hdr_error  (lane_hdr_error[3])
  );

  assign frl_lane_lock = lane_locked;

  // deskew and correction
  logic        grp_valid;
  logic [63:0] grp_data;
  logic        grp_start;
  logic        aligned;
  logic        align_loss;
  logic        rs_valid;
  logic [63:0] rs_data;
  logic        rs_first;
  logic        rs_dropped;
  logic        rs_bad;
  logic [2:0]  rs_corrected;
  logic        rs_uncorrectable;

  frl_deskew u_deskew (
    .clk         (link_clock),
    .rst_n       (link_reset_n),
    .lane_valid  (lane_valid),
    .lane_data   (lane_data),
    .lane_start  (lane_start),
    .lane_locked (lane_locked),
    .grp_valid   (grp_valid),
    .grp_data    (grp_data),
    .grp_start   (grp_start),
    .aligned     (aligned),
    .align_loss  (align_loss)
  );

  rs_corrector #(
    .RS_ENGINES (RS_ENGINES)
  ) u_rs (
    .clk           (link_clock),
    .rst_n         (link_reset_n),
    .scan_en       (scan_en),
    .grp_valid     (grp_valid),
    .grp_data      (grp_data),
    .grp_start     (grp_start),
    .aligned       (aligned),
    .out_valid     (rs_valid),
    .out_data      (rs_data),
    .out_first     (rs_first),
    .out_dropped   (rs_dropped),
    .out_bad       (rs_bad),
    .corrected     (rs_corrected),
    .uncorrectable (rs_uncorrectable)
  );

  // parser and queues
  logic        lb_wr_en;
  logic [63:0] lb_wr_data;
  logic [10:0] lb_wr_addr;
  logic        lb_full;
  logic        lb_link_discard;
  logic        lb_pix_discard;
  logic        lb_rd_req;
  logic        lb_rd_skip;
  logic [10:0] lb_rd_addr;
  logic [10:0] lb_rd_avail;
  logic [63:0] lb_rd_data;
  logic        lb_rd_data_valid;
  logic        pq_wr_en;
  logic [63:0] pq_wr_data;
  logic [6:0]  pq_used;
  logic        pq_link_discard;
  logic        pq_pix_discard;
  logic        pq_rd_valid;
  logic [63:0] pq_rd_data;
  logic        pq_rd_pop;
  logic        pq_rd_full;
  logic        pkt_error;
  logic        block_drop;
  logic        island_drop;
  logic        overflow;
  logic [15:0] line_length;
  logic [11:0] frame_lines;

  frl_parser u_parser (
    .clk         (link_clock),
    .rst_n       (link_reset_n),
    .in_valid    (rs_valid),
    .in_data     (rs_data),
    .in_first    (rs_first),
    .in_dropped  (rs_dropped),
    .in_bad      (rs_bad),
    .lb_wr_en    (lb_wr_en),
    .lb_wr_data  (lb_wr_data),
    .lb_wr_addr  (lb_wr_addr),
    .lb_full     (lb_full),
    .lb_discard  (lb_link_discard),
    .pq_wr_en    (pq_wr_en),
    .pq_wr_data  (pq_wr_data),
    .pq_used     (pq_used),
    .pq_discard  (pq_link_discard),
    .pkt_error   (pkt_error),
    .block_drop  (block_drop),
    .island_drop (island_drop),
    .overflow    (overflow),
    .line_length (line_length),
    .frame_lines (frame_lines)
  );

  line_buffer u_lbuf (
    .wr_clk        (link_clock),
    .wr_rst_n      (link_reset_n),
    .wr_en         (lb_wr_en),
    .wr_data       (lb_wr_data),
    .wr_addr       (lb_wr_addr),
    .wr_full       (lb_full),
    .link_discard  (lb_link_discard),
    .rd_clk        (pix_clock),
    .rd_rst_n      (pix_reset_n),
    .rd_req        (lb_rd_req),
    .rd_skip       (lb_rd_skip),
    .rd_addr       (lb_rd_addr),
    .rd_avail      (lb_rd_avail),
    .rd_data       (lb_rd_data),
    .rd_data_valid (lb_rd_data_valid),
    .pix_discard   (lb_pix_discard),
    .scan_en       (scan_en)
  );

  packet_queue u_pq (
    .wr_clk       (link_clock),
    .wr_rst_n     (link_reset_n),
    .wr_en        (pq_wr_en),
    .wr_data      (pq_wr_data),
    .wr_used      (pq_used),
    .link_discard (pq_link_discard),
    .rd_clk       (pix_clock),
    .rd_rst_n     (pix_reset_n),
    .rd_valid     (pq_rd_valid),
    .rd_data      (pq_rd_data),
    .rd_pop       (pq_rd_pop),
    .rd_full      (pq_rd_full),
    .pix_discard  (pq_pix_discard),
    .scan_en      (scan_en)
  );

  // pix side
  logic        pll_locked;
  logic        config_valid;
  logic        video_en;
  logic        scramble_en;
  logic        steer_en;
  logic        island_en;
  logic        mute_en;
  logic [12:0] h_active;
  logic [11:0] h_front;
  logic [11:0] h_sync;
  logic [11:0] h_back;
  logic [11:0] v_active;
  logic [11:0] v_front;
  logic [11:0] v_sync;
  logic [11:0] v_back;
  logic [23:0] nominal_word;
  logic [12:0] set_point;
  logic [3:0]  p_shift;
  logic [3:0]  i_shift;
  logic [2:0]  sym_kind;
  logic        sym_hsync;
  logic        sym_vsync;
  logic [47:0] sym_data;
  logic        sym_frame;
  logic        sym_scramble;
  logic        isl_load;
  logic        isl_header_write;
  logic        isl_sub_write;
  logic [57:0] isl_rec;
  logic [2:0]  isl_kind;
  logic        isl_hsync;
  logic        isl_vsync;
  logic [47:0] isl_data;
  logic        isl_frame;
  logic        isl_scramble;
  logic [2:0]  scr_kind;
  logic        scr_hsync;
  logic        scr_vsync;
  logic [47:0] scr_data;
  logic        fill_sample;
  logic [12:0] fill_bytes;
  logic        raster_running;
  logic        muted;
  logic        underrun;
  logic        realign;
  logic        skipped;
  logic        late_island;

  sync_2ff #(
    .WIDTH (1)
  ) u_pll_lock_sync (
    .clk   (pix_clock),
    .rst_n (pix_reset_n),
    .d     (pll_lock),
    .q     (pll_locked)
  );

  pix_timing u_timing (
    .clk              (pix_clock),
    .rst_n            (pix_reset_n),
    .h_active         (h_active),
    .h_front          (h_front),
    .h_sync           (h_sync),
    .h_back           (h_back),
    .v_active         (v_active),
    .v_front          (v_front),
    .v_sync           (v_sync),
    .v_back           (v_back),
    .video_en         (video_en),
    .scramble_en      (scramble_en),
    .island_en        (island_en),
    .mute_en          (mute_en),
    .set_point        (set_point),
    .cfg_valid        (config_valid),
    .tmds_ready       (tmds_ready),
    .lb_rd_req        (lb_rd_req),
    .lb_rd_skip       (lb_rd_skip),
    .lb_rd_addr       (lb_rd_addr),
    .lb_rd_avail      (lb_rd_avail),
    .lb_rd_data       (lb_rd_data),
    .lb_rd_data_valid (lb_rd_data_valid),
    .lb_discard       (lb_pix_discard),
    .pq_rd_valid      (pq_rd_valid),
    .pq_rd_data       (pq_rd_data),
    .pq_rd_pop        (pq_rd_pop),
    .pq_full          (pq_rd_full),
    .pq_discard       (pq_pix_discard),
    .sym_kind         (sym_kind),
    .sym_hsync        (sym_hsync),
    .sym_vsync        (sym_vsync),
    .sym_data         (sym_data),
    .sym_frame        (sym_frame),
    .sym_scramble     (sym_scramble),
    .isl_load         (isl_load),
    .isl_header_write (isl_header_write),
    .isl_sub_write    (isl_sub_write),
    .isl_rec          (isl_rec),
    .sample           (fill_sample),
    .running          (raster_running),
    .muted            (muted),
    .underrun         (underrun),
    .realign          (realign),
    .skipped          (skipped),
    .late_island      (late_island)
  );

  island_encoder u_island (
    .clk          (pix_clock),
    .rst_n        (pix_reset_n),
    .in_kind      (sym_kind),
    .in_hsync     (sym_hsync),
    .in_vsync     (sym_vsync),
    .in_data      (sym_data),
    .in_frame     (sym_frame),
    .in_scramble  (sym_scramble),
    .in_load      (isl_load),
    .header_write (isl_header_write),
    .sub_write    (isl_sub_write),
    .rec_data     (isl_rec),
    .out_kind     (isl_kind),
    .out_hsync    (isl_hsync),
    .out_vsync    (isl_vsync),
    .out_data     (isl_data),
    .out_frame    (isl_frame),
    .out_scramble (isl_scramble)
  );

  tmds_scrambler u_scr (
    .clk         (pix_clock),
    .rst_n       (pix_reset_n),
    .in_kind     (isl_kind),
    .in_hsync    (isl_hsync),
    .in_vsync    (isl_vsync),
    .in_data     (isl_data),
    .in_frame    (isl_frame),
    .in_scramble (isl_scramble),
    .out_kind    (scr_kind),
    .out_hsync   (scr_hsync),
    .out_vsync   (scr_vsync),
    .out_data    (scr_data)
  );

  // channel c takes byte c of each pixel, the first pixel in bits 23:0
  tmds_encoder #(
    .CHANNEL (0)
  ) u_tmds0 (
    .clk   (pix_clock),
    .rst_n (pix_reset_n),
    .kind  (scr_kind),
    .hsync (scr_hsync),
    .vsync (scr_vsync),
    .data0 (scr_data[7:0]),
    .data1 (scr_data[31:24]),
    .tmds  (tmds_data[19:0])
  );

  tmds_encoder #(
    .CHANNEL (1)
  ) u_tmds1 (
    .clk   (pix_clock),
    .rst_n (pix_reset_n),
    .kind  (scr_kind),
    .hsync (scr_hsync),
    .vsync (scr_vsync),
    .data0 (scr_data[15:8]),
    .data1 (scr_data[39:32]),
    .tmds  (tmds_data[39:20])
  );

  tmds_encoder #(
    .CHANNEL (2)
  ) u_tmds2 (
    .clk   (pix_clock),
    .rst_n (pix_reset_n),
    .kind  (scr_kind),
    .hsync (scr_hsync),
    .vsync (scr_vsync),
    .data0 (scr_data[23:16]),
    .data1 (scr_data[47:40]),
    .tmds  (tmds_data[59:40])
  );

  pll_steering u_steer (
    .clk           (pix_clock),
    .rst_n         (pix_reset_n),
    .arst_n        (pix_reset_n),
    .sample        (fill_sample),
    .fill_words    (lb_rd_avail),
    .steer_en      (steer_en),
    .pll_lock_sync (pll_locked),
    .nominal_word  (nominal_word),
    .set_point     (set_point),
    .p_shift       (p_shift),
    .i_shift       (i_shift),
    .pll_freq_word (pll_freq_word),
    .pll_freq_load (pll_freq_load),
    .fill_bytes    (fill_bytes)
  );

  // registers and their crossings
  logic                           cfg_video_en;
  logic                           cfg_scramble_en;
  logic                           cfg_steer_en;
  logic                           cfg_island_en;
  logic                           cfg_mute_en;
  logic [12:1]                    cfg_h_active;
  logic [11:1]                    cfg_h_front;
  logic [11:1]                    cfg_h_sync;
  logic [11:1]                    cfg_h_back;
  logic [11:0]                    cfg_v_active;
  logic [11:0]                    cfg_v_front;
  logic [11:0]                    cfg_v_sync;
  logic [11:0]                    cfg_v_back;
  logic [23:0]                    cfg_nominal_word;
  logic [12:0]                    cfg_set_point;
  logic [3:0]                     cfg_p_shift;
  logic [3:0]                     cfg_i_shift;
  logic                           config_send;
  logic                           config_busy;
  logic                           config_update;
  logic [CONFIG_WIDTH-1:0]        config_sent;
  logic [CONFIG_WIDTH-1:0]        config_received;

  logic [15:0]                    corrected_count;
  logic [15:0]                    uncorrectable_count;
  logic [15:0]                    align_loss_count;
  logic [15:0]                    pkt_error_count;
  logic [15:0]                    island_drop_count;
  logic [15:0]                    overflow_count;
  logic [15:0]                    hdr_error_count;
  logic [6:0]                     link_changed;
  logic                           link_snapshot_busy;
  logic [LINK_SNAPSHOT_WIDTH-1:0] link_snapshot;
  logic [LINK_SNAPSHOT_WIDTH-1:0] link_snapshot_cfg;
  logic                           link_snapshot_update;
  logic                           link_up;
  logic [6:0]                     cfg_link_changed;
  logic [15:0]                    cfg_hdr_error_count;
  logic [15:0]                    cfg_overflow_count;
  logic [15:0]                    cfg_island_drop_count;
  logic [15:0]                    cfg_pkt_error_count;
  logic [15:0]                    cfg_align_loss_count;
  logic [15:0]                    cfg_uncorrectable_count;
  logic [15:0]                    cfg_corrected_count;
  logic [11:0]                    cfg_frame_lines;
  logic [15:0]                    cfg_line_length;
  logic                           cfg_aligned;
  logic [3:0]                     cfg_lane_locked;

  logic [15:1]                    underrun_count;
  logic [15:0]                    realign_count;
  logic [15:0]                    skipped_count;
  logic [15:0]                    late_island_count;
  logic [3:0]                     pix_changed;
  logic                           pix_snapshot_busy;
  logic [PIX_SNAPSHOT_WIDTH-1:0]  pix_snapshot;
  logic [PIX_SNAPSHOT_WIDTH-1:0]  pix_snapshot_cfg;
  logic                           pix_snapshot_update;
  logic                           pix_up;
  logic [23:0]                    pll_word_sent;
  logic [3:0]                     cfg_pix_changed;
  logic [15:0]                    cfg_late_island_count;
  logic [15:0]                    cfg_skipped_count;
  logic [15:0]                    cfg_realign_count;
  logic [15:1]                    cfg_underrun_count;
  logic [12:0]                    cfg_fill;
  logic [23:0]                    cfg_pll_word_sent;
  logic                           cfg_tmds_ready;
  logic                           cfg_pll_locked;
  logic                           cfg_raster_running;
  logic                           cfg_muted;
  logic                           cfg_pll_lock_now;

  link_status u_link_status (
    .clk                 (link_clock),
    .rst_n               (link_reset_n),
    .corrected           (rs_corrected),
    .uncorrectable       (rs_uncorrectable),
    .align_loss          (align_loss),
    .pkt_error           (pkt_error),
    .block_drop          (block_drop),
    .island_drop         (island_drop),
    .overflow            (overflow),
    .hdr_error           (lane_hdr_error),
    .snapshot_taken      (~link_snapshot_busy),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .align_loss_count    (align_loss_count),
    .pkt_error_count     (pkt_error_count),
    .island_drop_count   (island_drop_count),
    .overflow_count      (overflow_count),
    .hdr_error_count     (hdr_error_count),
    .changed             (link_changed)
  );

  pix_status u_pix_status (
    .clk               (pix_clock),
    .rst_n             (pix_reset_n),
    .underrun          (underrun),
    .realign           (realign),
    .skipped           (skipped),
    .late_island       (late_island),
    .snapshot_taken    (~pix_snapshot_busy),
    .config_update     (config_update),
    .pix_discard       (lb_pix_discard),
    .underrun_count    (underrun_count),
    .realign_count     (realign_count),
    .skipped_count     (skipped_count),
    .late_island_count (late_island_count),
    .changed           (pix_changed),
    .config_valid      (config_valid)
  );

  assign config_sent = {cfg_mute_en,
                        cfg_island_en,
                        cfg_steer_en,
                        cfg_scramble_en,
                        cfg_video_en,
                        cfg_h_active,
                        cfg_h_front,
                        cfg_h_sync,
                        cfg_h_back,
                        cfg_v_active,
                        cfg_v_front,
                        cfg_v_sync,
                        cfg_v_back,
                        cfg_nominal_word,
                        cfg_set_point,
                        cfg_p_shift,
                        cfg_i_shift} ^ CONFIG_RESET;

  cdc_handshake #(
    .WIDTH (CONFIG_WIDTH)
  ) u_config_xfer (
    .src_clk    (cfg_clock),
    .src_rst_n  (cfg_reset_n),
    .src_data   (config_sent),
    .src_send   (config_send),
    .src_busy   (config_busy),
    .dst_clk    (pix_clock),
    .dst_rst_n  (pix_reset_n),
    .dst_data   (config_received),
    .dst_update (config_update)
  );

  assign {mute_en,
          island_en,
          steer_en,
          scramble_en,
          video_en,
          h_active[12:1],
          h_front[11:1],
          h_sync[11:1],
          h_back[11:1],
          v_active,
          v_front,
          v_sync,
          v_back,
          nominal_word,
          set_point,
          p_shift,
          i_shift} = config_received ^ CONFIG_RESET;

  assign h_active[0] = 1'b0;
  assign h_front[0]  = 1'b0;
  assign h_sync[0]   = 1'b0;
  assign h_back[0]   = 1'b0;

  // The cfg copies of the link and pix status are cleared by the reset of
  // the domain that they mirror, not by a cfg reset, so that a counter reads
  // on through a cfg reset. The two synchronizers that carry those resets
  // into cfg therefore have no reset of their own. Every reset is low at
  // power-up, which clears them within two cfg cycles.
  sync_2ff #(
    .WIDTH (1)
  ) u_link_up_sync (
    .clk   (cfg_clock),
    .rst_n (1'b1),
    .d     (link_reset_n),
    .q     (link_up)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_pix_up_sync (
    .clk   (cfg_clock),
    .rst_n (1'b1),
    .d     (pix_reset_n),
    .q     (pix_up)
  );

  // Both snapshot senders offer a new one whenever the last was taken.
  assign link_snapshot = {link_changed,
                          hdr_error_count,
                          overflow_count,
                          island_drop_count,
                          pkt_error_count,
                          align_loss_count,
                          uncorrectable_count,
                          corrected_count,
                          frame_lines,
                          line_length,
                          aligned,
                          lane_locked};

  cdc_handshake #(
    .WIDTH (LINK_SNAPSHOT_WIDTH)
  ) u_link_snapshot_xfer (
    .src_clk    (link_clock),
    .src_rst_n  (link_reset_n),
    .src_data   (link_snapshot),
    .src_send   (1'b1),
    .src_busy   (link_snapshot_busy),
    .dst_clk    (cfg_clock),
    .dst_rst_n  (link_up),
    .dst_data   (link_snapshot_cfg),
    .dst_update (link_snapshot_update)
  );

  assign {cfg_link_changed,
          cfg_hdr_error_count,
          cfg_overflow_count,
          cfg_island_drop_count,
          cfg_pkt_error_count,
          cfg_align_loss_count,
          cfg_uncorrectable_count,
          cfg_corrected_count,
          cfg_frame_lines,
          cfg_line_length,
          cfg_aligned,
          cfg_lane_locked} = link_snapshot_cfg;

  // as with the configuration, a cleared copy reads the nominal word
  assign pll_word_sent = pll_freq_word ^ NOMINAL_WORD;

  assign pix_snapshot = {muted,
                         pix_changed,
                         late_island_count,
                         skipped_count,
                         realign_count,
                         underrun_count,
                         fill_bytes,
                         pll_word_sent,
                         tmds_ready,
                         pll_locked,
                         raster_running};

  cdc_handshake #(
    .WIDTH (PIX_SNAPSHOT_WIDTH)
  ) u_pix_snapshot_xfer (
    .src_clk    (pix_clock),
    .src_rst_n  (pix_reset_n),
    .src_data   (pix_snapshot),
    .src_send   (1'b1),
    .src_busy   (pix_snapshot_busy),
    .dst_clk    (cfg_clock),
    .dst_rst_n  (pix_up),
    .dst_data   (pix_snapshot_cfg),
    .dst_update (pix_snapshot_update)
  );

  assign {cfg_muted,
          cfg_pix_changed,
          cfg_late_island_count,
          cfg_skipped_count,
          cfg_realign_count,
          cfg_underrun_count,
          cfg_fill,
          cfg_pll_word_sent,
          cfg_tmds_ready,
          cfg_pll_locked,
          cfg_raster_running} = pix_snapshot_cfg;

  // pll_lock synchronized into the cfg domain as well (release 2.1), so that
  // STATUS bit 10 and the lock-loss interrupt do not depend on pix_clk, which
  // is the PLL's own output and can stop when the PLL loses lock
  sync_2ff #(
    .WIDTH (1)
  ) u_pll_lock_cfg_sync (
    .clk   (cfg_clock),
    .rst_n (cfg_reset_n),
    .d     (pll_lock),
    .q     (cfg_pll_lock_now)
  );

  axi_regs u_regs (
    .clk                 (cfg_clock),
    .rst_n               (cfg_reset_n),
    .s_axi_awaddr        (s_axi_awaddr[11:2]),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata[23:0]),
    .s_axi_wstrb         (s_axi_wstrb[2:0]),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr[11:2]),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .cfg_irq             (cfg_irq),
    .video_en            (cfg_video_en),
    .scramble_en         (cfg_scramble_en),
    .steer_en            (cfg_steer_en),
    .island_en           (cfg_island_en),
    .mute_en             (cfg_mute_en),
    .h_active            (cfg_h_active),
    .h_front             (cfg_h_front),
    .h_sync              (cfg_h_sync),
    .h_back              (cfg_h_back),
    .v_active            (cfg_v_active),
    .v_front             (cfg_v_front),
    .v_sync              (cfg_v_sync),
    .v_back              (cfg_v_back),
    .nominal_word        (cfg_nominal_word),
    .set_point           (cfg_set_point),
    .p_shift             (cfg_p_shift),
    .i_shift             (cfg_i_shift),
    .config_send         (config_send),
    .config_busy         (config_busy),
    .link_up             (link_up),
    .pix_up              (pix_up),
    .link_update         (link_snapshot_update),
    .lane_locked         (cfg_lane_locked),
    .aligned             (cfg_aligned),
    .line_length         (cfg_line_length),
    .frame_lines         (cfg_frame_lines),
    .corrected_count     (cfg_corrected_count),
    .uncorrectable_count (cfg_uncorrectable_count),
    .align_loss_count    (cfg_align_loss_count),
    .pkt_error_count     (cfg_pkt_error_count),
    .island_drop_count   (cfg_island_drop_count),
    .overflow_count      (cfg_overflow_count),
    .hdr_error_count     (cfg_hdr_error_count),
    .link_changed        (cfg_link_changed),
    .pix_update          (pix_snapshot_update),
    .muted               (cfg_muted),
    .raster_running      (cfg_raster_running),
    .pll_locked          (cfg_pll_locked),
    .pll_lock_now        (cfg_pll_lock_now),
    .tmds_ready          (cfg_tmds_ready),
    .pll_word            (cfg_pll_word_sent ^ NOMINAL_WORD),
    .fill                (cfg_fill),
    .underrun_count      (cfg_underrun_count),
    .realign_count       (cfg_realign_count),
    .skipped_count       (cfg_skipped_count),
    .late_island_count   (cfg_late_island_count),
    .pix_changed         (cfg_pix_changed)
  );

  assign scan_out = '0;

endmodule
