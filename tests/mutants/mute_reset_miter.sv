// timing generator and island encoder joined as in weywot_ftc, with the pix snapshot's handshake
// for the mute state; MUTANT picks the timing generator whose mute copy has no reset
module mute_side #(
  parameter bit MUTANT = 0
) (
  input  logic        pix_clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_up,
  input  logic [12:0] h_active,
  input  logic [11:0] h_front,
  input  logic [11:0] h_sync,
  input  logic [11:0] h_back,
  input  logic [11:0] v_active,
  input  logic [11:0] v_front,
  input  logic [11:0] v_sync,
  input  logic [11:0] v_back,
  input  logic        video_en,
  input  logic        scramble_en,
  input  logic        island_en,
  input  logic        mute_en,
  input  logic [12:0] set_point,
  input  logic        cfg_valid,
  input  logic        tmds_ready,
  input  logic [10:0] lb_rd_addr,
  input  logic [10:0] lb_rd_avail,
  input  logic [63:0] lb_rd_data,
  input  logic        lb_rd_data_valid,
  input  logic        lb_discard,
  input  logic        pq_rd_valid,
  input  logic [63:0] pq_rd_data,
  input  logic        pq_full,
  input  logic        pq_discard,
  output logic [8:0]  events,
  output logic [54:0] out,
  output logic [33:0] snapshot
);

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
  logic        muted;

  if (MUTANT) begin : g_mutant
    pix_timing_mutant u_timing (
      .clk (pix_clk), .rst_n (rst_n), .h_active (h_active), .h_front (h_front), .h_sync (h_sync),
      .h_back (h_back), .v_active (v_active), .v_front (v_front), .v_sync (v_sync), .v_back (v_back),
      .video_en (video_en), .scramble_en (scramble_en), .island_en (island_en), .mute_en (mute_en),
      .set_point (set_point), .cfg_valid (cfg_valid), .tmds_ready (tmds_ready), .lb_rd_req (events[0]),
      .lb_rd_skip (events[1]), .lb_rd_addr (lb_rd_addr), .lb_rd_avail (lb_rd_avail), .lb_rd_data (lb_rd_data),
      .lb_rd_data_valid (lb_rd_data_valid), .lb_discard (lb_discard), .pq_rd_valid (pq_rd_valid),
      .pq_rd_data (pq_rd_data), .pq_rd_pop (events[2]), .pq_full (pq_full), .pq_discard (pq_discard),
      .sym_kind (sym_kind), .sym_hsync (sym_hsync), .sym_vsync (sym_vsync), .sym_data (sym_data),
      .sym_frame (sym_frame), .sym_scramble (sym_scramble), .isl_load (isl_load),
      .isl_header_write (isl_header_write), .isl_sub_write (isl_sub_write), .isl_rec (isl_rec),
      .sample (events[3]), .running (events[4]), .muted (muted), .underrun (events[5]), .realign (events[6]),
      .skipped (events[7]), .late_island (events[8])
    );
  end else begin : g_frozen
    pix_timing_frozen u_timing (
      .clk (pix_clk), .rst_n (rst_n), .h_active (h_active), .h_front (h_front), .h_sync (h_sync),
      .h_back (h_back), .v_active (v_active), .v_front (v_front), .v_sync (v_sync), .v_back (v_back),
      .video_en (video_en), .scramble_en (scramble_en), .island_en (island_en), .mute_en (mute_en),
      .set_point (set_point), .cfg_valid (cfg_valid), .tmds_ready (tmds_ready), .lb_rd_req (events[0]),
      .lb_rd_skip (events[1]), .lb_rd_addr (lb_rd_addr), .lb_rd_avail (lb_rd_avail), .lb_rd_data (lb_rd_data),
      .lb_rd_data_valid (lb_rd_data_valid), .lb_discard (lb_discard), .pq_rd_valid (pq_rd_valid),
      .pq_rd_data (pq_rd_data), .pq_rd_pop (events[2]), .pq_full (pq_full), .pq_discard (pq_discard),
      .sym_kind (sym_kind), .sym_hsync (sym_hsync), .sym_vsync (sym_vsync), .sym_data (sym_data),
      .sym_frame (sym_frame), .sym_scramble (sym_scramble), .isl_load (isl_load),
      .isl_header_write (isl_header_write), .isl_sub_write (isl_sub_write), .isl_rec (isl_rec),
      .sample (events[3]), .running (events[4]), .muted (muted), .underrun (events[5]), .realign (events[6]),
      .skipped (events[7]), .late_island (events[8])
    );
  end

  island_encoder u_island (
    .clk (pix_clk), .rst_n (rst_n), .in_kind (sym_kind), .in_hsync (sym_hsync), .in_vsync (sym_vsync),
    .in_data (sym_data), .in_frame (sym_frame), .in_scramble (sym_scramble), .in_load (isl_load),
    .header_write (isl_header_write), .sub_write (isl_sub_write), .rec_data (isl_rec),
    .out_kind (out[2:0]), .out_hsync (out[3]), .out_vsync (out[4]), .out_data (out[52:5]),
    .out_frame (out[53]), .out_scramble (out[54])
  );

  // Every bit of the snapshot crosses alike, so the mute bit alone stands for the word, in the
  // handshake's default width. cfg_up, the cfg side's view of the pix reset, is left free.
  cdc_handshake u_snapshot (
    .src_clk (pix_clk), .src_rst_n (rst_n), .src_data ({31'd0, muted}), .src_send (1'b1),
    .src_busy (snapshot[0]), .dst_clk (cfg_clk), .dst_rst_n (cfg_up), .dst_data (snapshot[32:1]),
    .dst_update (snapshot[33])
  );

endmodule

// Both clocks are free inputs, so every order of their edges is explored.
module mute_reset_miter (
  input logic        pix_clk,
  input logic        rst_n,
  input logic        cfg_clk,
  input logic        cfg_up,
  input logic [12:0] h_active,
  input logic [11:0] h_front,
  input logic [11:0] h_sync,
  input logic [11:0] h_back,
  input logic [11:0] v_active,
  input logic [11:0] v_front,
  input logic [11:0] v_sync,
  input logic [11:0] v_back,
  input logic        video_en,
  input logic        scramble_en,
  input logic        island_en,
  input logic        mute_en,
  input logic [12:0] set_point,
  input logic        cfg_valid,
  input logic        tmds_ready,
  input logic [10:0] lb_rd_addr,
  input logic [10:0] lb_rd_avail,
  input logic [63:0] lb_rd_data,
  input logic        lb_rd_data_valid,
  input logic        lb_discard,
  input logic        pq_rd_valid,
  input logic [63:0] pq_rd_data,
  input logic        pq_full,
  input logic        pq_discard
);

  logic [8:0]  frozen_events, mutant_events;
  logic [54:0] frozen_out, mutant_out;
  logic [33:0] frozen_snapshot, mutant_snapshot;

  mute_side #(.MUTANT (0)) frozen (
    .pix_clk (pix_clk), .rst_n (rst_n), .cfg_clk (cfg_clk), .cfg_up (cfg_up), .h_active (h_active),
    .h_front (h_front), .h_sync (h_sync), .h_back (h_back), .v_active (v_active), .v_front (v_front),
    .v_sync (v_sync), .v_back (v_back), .video_en (video_en), .scramble_en (scramble_en),
    .island_en (island_en), .mute_en (mute_en), .set_point (set_point), .cfg_valid (cfg_valid),
    .tmds_ready (tmds_ready), .lb_rd_addr (lb_rd_addr), .lb_rd_avail (lb_rd_avail), .lb_rd_data (lb_rd_data),
    .lb_rd_data_valid (lb_rd_data_valid), .lb_discard (lb_discard), .pq_rd_valid (pq_rd_valid),
    .pq_rd_data (pq_rd_data), .pq_full (pq_full), .pq_discard (pq_discard), .events (frozen_events), .out (frozen_out),
    .snapshot (frozen_snapshot)
  );

  mute_side #(.MUTANT (1)) mutant (
    .pix_clk (pix_clk), .rst_n (rst_n), .cfg_clk (cfg_clk), .cfg_up (cfg_up), .h_active (h_active),
    .h_front (h_front), .h_sync (h_sync), .h_back (h_back), .v_active (v_active), .v_front (v_front),
    .v_sync (v_sync), .v_back (v_back), .video_en (video_en), .scramble_en (scramble_en),
    .island_en (island_en), .mute_en (mute_en), .set_point (set_point), .cfg_valid (cfg_valid),
    .tmds_ready (tmds_ready), .lb_rd_addr (lb_rd_addr), .lb_rd_avail (lb_rd_avail), .lb_rd_data (lb_rd_data),
    .lb_rd_data_valid (lb_rd_data_valid), .lb_discard (lb_discard), .pq_rd_valid (pq_rd_valid),
    .pq_rd_data (pq_rd_data), .pq_full (pq_full), .pq_discard (pq_discard), .events (mutant_events), .out (mutant_out),
    .snapshot (mutant_snapshot)
  );

  always @* begin
    assert (frozen_events == mutant_events);
    assert (frozen_out == mutant_out);
    assert (frozen_snapshot == mutant_snapshot);
  end

endmodule
