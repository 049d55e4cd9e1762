// timing generator and island encoder, joined as in weywot_ftc
module pix_side (
  input  logic        clk,
  input  logic        rst_n,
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
  output logic [9:0]  events,
  output logic [2:0]  out_kind,
  output logic        out_hsync,
  output logic        out_vsync,
  output logic [47:0] out_data,
  output logic        out_frame,
  output logic        out_scramble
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

  pix_timing u_timing (
    .clk (clk), .rst_n (rst_n), .h_active (h_active), .h_front (h_front), .h_sync (h_sync), .h_back (h_back),
    .v_active (v_active), .v_front (v_front), .v_sync (v_sync), .v_back (v_back), .video_en (video_en),
    .scramble_en (scramble_en), .island_en (island_en), .mute_en (mute_en), .set_point (set_point),
    .cfg_valid (cfg_valid), .tmds_ready (tmds_ready), .lb_rd_req (events[0]), .lb_rd_skip (events[1]),
    .lb_rd_addr (lb_rd_addr), .lb_rd_avail (lb_rd_avail), .lb_rd_data (lb_rd_data),
    .lb_rd_data_valid (lb_rd_data_valid), .lb_discard (lb_discard), .pq_rd_valid (pq_rd_valid),
    .pq_rd_data (pq_rd_data), .pq_rd_pop (events[2]), .pq_full (pq_full), .pq_discard (pq_discard),
    .sym_kind (sym_kind), .sym_hsync (sym_hsync), .sym_vsync (sym_vsync), .sym_data (sym_data),
    .sym_frame (sym_frame), .sym_scramble (sym_scramble), .isl_load (isl_load),
    .isl_header_write (isl_header_write), .isl_sub_write (isl_sub_write), .isl_rec (isl_rec),
    .sample (events[3]), .running (events[4]), .underrun (events[5]), .realign (events[6]),
    .skipped (events[7]), .late_island (events[8]), .muted (events[9])
  );

  island_encoder u_island (
    .clk (clk), .rst_n (rst_n), .in_kind (sym_kind), .in_hsync (sym_hsync), .in_vsync (sym_vsync),
    .in_data (sym_data), .in_frame (sym_frame), .in_scramble (sym_scramble), .in_load (isl_load),
    .header_write (isl_header_write), .sub_write (isl_sub_write), .rec_data (isl_rec),
    .out_kind (out_kind), .out_hsync (out_hsync), .out_vsync (out_vsync), .out_data (out_data),
    .out_frame (out_frame), .out_scramble (out_scramble)
  );

endmodule

// The right copy reads any value in bits 11:0 of a record of kind VARIED_KIND
// at the queue's read port: a position record (01) for the proof, a line
// record (00) for the run that must fail.
module pix_miter #(
  parameter logic [1:0] VARIED_KIND = 2'b01
) (
  input logic        clk,
  input logic        rst_n,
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
  input logic        pq_discard,
  input logic [11:0] other_line
);

  logic [63:0] right_data;
  logic [54:0] left_out, right_out;
  logic [9:0]  left_events, right_events;

  assign right_data = {pq_rd_data[63:12], (pq_rd_data[63:62] == VARIED_KIND) ? other_line : pq_rd_data[11:0]};

  pix_side left (
    .clk (clk), .rst_n (rst_n), .h_active (h_active), .h_front (h_front), .h_sync (h_sync), .h_back (h_back),
    .v_active (v_active), .v_front (v_front), .v_sync (v_sync), .v_back (v_back), .video_en (video_en),
    .scramble_en (scramble_en), .island_en (island_en), .mute_en (mute_en), .set_point (set_point),
    .cfg_valid (cfg_valid), .tmds_ready (tmds_ready), .lb_rd_addr (lb_rd_addr), .lb_rd_avail (lb_rd_avail),
    .lb_rd_data (lb_rd_data), .lb_rd_data_valid (lb_rd_data_valid), .lb_discard (lb_discard),
    .pq_rd_valid (pq_rd_valid), .pq_rd_data (pq_rd_data), .pq_full (pq_full), .pq_discard (pq_discard),
    .events (left_events), .out_kind (left_out[2:0]), .out_hsync (left_out[3]), .out_vsync (left_out[4]),
    .out_data (left_out[52:5]), .out_frame (left_out[53]), .out_scramble (left_out[54])
  );

  pix_side right (
    .clk (clk), .rst_n (rst_n), .h_active (h_active), .h_front (h_front), .h_sync (h_sync), .h_back (h_back),
    .v_active (v_active), .v_front (v_front), .v_sync (v_sync), .v_back (v_back), .video_en (video_en),
    .scramble_en (scramble_en), .island_en (island_en), .mute_en (mute_en), .set_point (set_point),
    .cfg_valid (cfg_valid), .tmds_ready (tmds_ready), .lb_rd_addr (lb_rd_addr), .lb_rd_avail (lb_rd_avail),
    .lb_rd_data (lb_rd_data), .lb_rd_data_valid (lb_rd_data_valid), .lb_discard (lb_discard),
    .pq_rd_valid (pq_rd_valid), .pq_rd_data (right_data), .pq_full (pq_full), .pq_discard (pq_discard),
    .events (right_events), .out_kind (right_out[2:0]), .out_hsync (right_out[3]), .out_vsync (right_out[4]),
    .out_data (right_out[52:5]), .out_frame (right_out[53]), .out_scramble (right_out[54])
  );

  always @* begin
    assert (left_events == right_events);
    assert (left_out == right_out);
  end

endmodule
