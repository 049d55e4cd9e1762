module parser_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic [63:0] in_data,
  input logic        in_first,
  input logic        in_dropped,
  input logic        in_bad,
  input logic [10:0] lb_wr_addr,
  input logic        lb_full,
  input logic        lb_discard,
  input logic [6:0]  pq_used,
  input logic        pq_discard
);

  logic [63:0] frozen_lb_data, mutant_lb_data, frozen_pq_data, mutant_pq_data;
  logic [15:0] frozen_length, mutant_length;
  logic [11:0] frozen_lines, mutant_lines;
  logic [5:0]  frozen_flags, mutant_flags;

  parser_frozen frozen (
    .clk (clk), .rst_n (rst_n), .in_valid (in_valid), .in_data (in_data), .in_first (in_first),
    .in_dropped (in_dropped),
    .in_bad (in_bad), .lb_wr_en (frozen_flags[0]), .lb_wr_data (frozen_lb_data), .lb_wr_addr (lb_wr_addr),
    .lb_full (lb_full), .lb_discard (lb_discard), .pq_wr_en (frozen_flags[1]), .pq_wr_data (frozen_pq_data),
    .pq_used (pq_used), .pq_discard (pq_discard), .pkt_error (frozen_flags[2]), .block_drop (frozen_flags[3]),
    .island_drop (frozen_flags[4]), .overflow (frozen_flags[5]), .line_length (frozen_length),
    .frame_lines (frozen_lines)
  );

  parser_mutant mutant (
    .clk (clk), .rst_n (rst_n), .in_valid (in_valid), .in_data (in_data), .in_first (in_first),
    .in_dropped (in_dropped),
    .in_bad (in_bad), .lb_wr_en (mutant_flags[0]), .lb_wr_data (mutant_lb_data), .lb_wr_addr (lb_wr_addr),
    .lb_full (lb_full), .lb_discard (lb_discard), .pq_wr_en (mutant_flags[1]), .pq_wr_data (mutant_pq_data),
    .pq_used (pq_used), .pq_discard (pq_discard), .pkt_error (mutant_flags[2]), .block_drop (mutant_flags[3]),
    .island_drop (mutant_flags[4]), .overflow (mutant_flags[5]), .line_length (mutant_length),
    .frame_lines (mutant_lines)
  );

  // the line number of an island position record (kind 01, bits 11:0) is the one field let through
  logic position;

  assign position = frozen_pq_data[63:62] == 2'b01;

  always @* begin
    assert (frozen_flags == mutant_flags);
    assert (frozen_lb_data == mutant_lb_data);
    assert (frozen_length == mutant_length);
    assert (frozen_lines == mutant_lines);
    assert (frozen_pq_data[63:12] == mutant_pq_data[63:12]);
    assert (position || frozen_pq_data[11:0] == mutant_pq_data[11:0]);
  end

endmodule
