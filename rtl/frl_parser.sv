module frl_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_first,
  input  logic        in_dropped,
  input  logic        in_bad,
  output logic        lb_wr_en,
  output logic [63:0] lb_wr_data,
  input  logic [10:0] lb_wr_addr,
  input  logic        lb_full,
  input  logic        lb_discard,
  output logic        pq_wr_en,
  output logic [63:0] pq_wr_data,
  input  logic [6:0]  pq_used,
  input  logic        pq_discard,
  output logic        pkt_error,
  output logic        block_drop,
  output logic        island_drop,
  output logic        overflow,
  output logic [15:0] line_length,
  output logic [11:0] frame_lines
);

  localparam logic [1:0] TYPE_VIDEO  = 2'd1;
  localparam logic [1:0] TYPE_ISLAND = 2'd2;
  localparam logic [1:0] TYPE_LINE   = 2'd3;

  localparam logic [1:0] KIND_LINE     = 2'b00;
  localparam logic [1:0] KIND_POSITION = 2'b01;
  localparam logic [1:0] KIND_SUBPKT   = 2'b10;

  localparam int FIFO_DEPTH = 6;

  function automatic logic [3:0] index_hit(input logic [3:0] valid, input logic [19:0] index, input logic [4:0] target);
    for (int k = 0; k < 4; k++) begin
      index_hit[k] = valid[k] & (index[5*k +: 5] == target);
    end
  endfunction

  function automatic logic [15:0] pick(input logic [63:0] data, input logic [3:0] hit);
    pick = '0;
    for (int k = 0; k < 4; k++) begin
      pick = pick | (data[16*k +: 16] & {16{hit[k]}});
    end
  endfunction

  function automatic logic [2:0] fifo_step(input logic [2:0] pointer, input logic [1:0] count);
    logic [3:0] sum;
    sum = {1'b0, pointer} + {2'b0, count};
    fifo_step = (sum >= 4'(FIFO_DEPTH)) ? 3'(sum - 4'(FIFO_DEPTH)) : sum[2:0];
  endfunction

  // stage A: input register

  logic        a_valid;
  logic        a_first;
  logic        a_dropped;
  logic        a_bad;
  logic [63:0] a_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid   <= 1'b0;
      a_first   <= 1'b0;
      a_dropped <= 1'b0;
      a_bad     <= 1'b0;
    end else begin
      a_valid   <= in_valid;
      a_first   <= in_valid & in_first;
      a_dropped <= in_valid & in_first & in_dropped;
      a_bad     <= in_valid & in_bad;
    end
  end

  always_ff @(posedge clk) begin
    a_data <= in_data;
  end

  // next-packet-boundary pointer, closed in one cycle

  logic [10:0] next_offset;
  logic [10:0] offset;
  logic        a_header;
  logic [1:0]  a_lane;
  logic [43:0] hop;
  logic [8:0]  group_count;
  logic [8:0]  a_group;

  assign offset   = a_first ? 11'd0 : next_offset;
  assign a_header = (offset[10:2] == 9'd0);
  assign a_lane   = offset[1:0];

  // one sum per lane, so that only the final select waits for the offset
  for (genvar k = 0; k < 4; k++) begin : g_hop
    assign hop[11*k +: 11] = a_data[16*k +: 11] + 11'(k) - 11'd4;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_offset <= '0;
    end else if (a_valid) begin
      next_offset <= a_header ? hop[11*a_lane +: 11] : offset - 11'd4;
    end
  end

  // group index in the super block, 511 while unknown
  assign a_group = a_first ? 9'd0 : ((group_count == 9'd511) ? 9'd511 : group_count + 9'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_count <= 9'd511;
    end else if (a_valid) begin
      group_count <= a_group;
    end
  end

  logic        b_valid;
  logic        b_first;
  logic        b_dropped;
  logic        b_bad;
  logic        b_header;
  logic [1:0]  b_lane;
  logic [8:0]  b_group;
  logic [63:0] b_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid   <= 1'b0;
      b_first   <= 1'b0;
      b_dropped <= 1'b0;
      b_bad     <= 1'b0;
    end else begin
      b_valid   <= a_valid;
      b_first   <= a_first;
      b_dropped <= a_dropped;
      b_bad     <= a_bad;
    end
  end

  always_ff @(posedge clk) begin
    b_header <= a_header;
    b_lane   <= a_lane;
    b_group  <= a_group;
    b_data   <= a_data;
  end

  // stage B: header checks and character classification

  logic [15:0] b_word;
  logic [3:0]  b_type;
  logic [11:0] b_length;
  logic [12:0] b_end;
  logic        sync;
  logic        super_block_end;
  logic [1:0]  cur_type;
  logic [4:0]  cur_index;
  logic        beyond;
  logic        group_ok;
  logic        prev_ok;
  logic        header_seen;
  logic        header_error;
  logic        header_ok;
  logic        resync;
  logic        lose;
  logic        block_start;
  logic [3:0]  in_prev;
  logic [3:0]  in_new;
  logic [19:0] char_index;
  logic [3:0]  island_char;
  logic [3:0]  line_first;
  logic        prev_video;
  logic        new_video;
  logic [2:0]  video_count;

  assign b_word   = b_data[16*b_lane +: 16];
  assign b_type   = b_word[15:12];
  assign b_length = b_word[11:0];
  assign b_end    = {2'b0, b_group, b_lane} + {1'b0, b_length};

  assign beyond       = ~b_first & (b_group >= 9'd500);
  assign group_ok     = b_valid & (b_first | sync) & ~b_bad & ~beyond;
  assign prev_ok      = group_ok & ~b_first;
  assign header_seen  = group_ok & b_header;
  assign header_error = header_seen & ((b_type > 4'd3) | (b_length < 12'd4) | (b_end > 13'd2000) | ((b_type == 4'(TYPE_ISLAND)) & (b_length != 12'd19)) | ((b_type == 4'(TYPE_LINE)) & (b_length != 12'd4)));
  assign header_ok    = header_seen & ~header_error;
  assign resync       = b_valid & b_first & (~super_block_end | b_dropped);
  assign lose         = (b_valid & (b_bad | (beyond & sync))) | header_error | resync;
  assign block_start  = (b_group == 9'd0) | (b_group == 9'd125) | (b_group == 9'd250) | (b_group == 9'd375);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync            <= 1'b0;
      super_block_end <= 1'b0;
    end else if (b_valid) begin
      sync            <= group_ok & ~header_error;
      super_block_end <= group_ok & ~header_error & (b_group == 9'd499);
    end
  end

  // cur_index is the packet character index of lane 0 in the next group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_type  <= '0;
      cur_index <= '0;
    end else if (group_ok) begin
      if (header_ok) begin
        cur_type  <= b_type[1:0];
        cur_index <= 5'd4 - 5'(b_lane);
      end else begin
        cur_index <= (cur_index >= 5'd25) ? 5'd28 : cur_index + 5'd4;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      in_prev[k]           = prev_ok & (~b_header | (2'(k) < b_lane));
      in_new[k]            = header_ok & b_header & (2'(k) > b_lane);
      char_index[5*k +: 5] = in_prev[k] ? cur_index + 5'(k) : 5'(k) - 5'(b_lane);
      island_char[k]       = (in_prev[k] & (cur_type == TYPE_ISLAND)) | (in_new[k] & (b_type[1:0] == TYPE_ISLAND));
      line_first[k]        = ((in_prev[k] & (cur_type == TYPE_LINE)) | (in_new[k] & (b_type[1:0] == TYPE_LINE))) & (char_index[5*k +: 5] == 5'd1);
    end
  end

  assign prev_video = prev_ok & (cur_type == TYPE_VIDEO);
  assign new_video  = header_ok & (b_type[1:0] == TYPE_VIDEO);

  always_comb begin
    if (!b_header) begin
      video_count = prev_video ? 3'd4 : 3'd0;
    end else begin
      video_count = (prev_video ? 3'(b_lane) : 3'd0) + (new_video ? 3'd3 - 3'(b_lane) : 3'd0);
    end
  end

  logic        c_valid;
  logic        c_kill;
  logic        c_header_error;
  logic        c_block_drop;
  logic        c_continue;
  logic        c_line_header;
  logic        c_island_header;
  logic        c_header;
  logic        c_lead_skip;
  logic [1:0]  c_lane;
  logic [3:0]  c_island_char;
  logic [3:0]  c_line_first;
  logic [2:0]  c_video_count;
  logic [19:0] c_index;
  logic [63:0] c_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid         <= 1'b0;
      c_kill          <= 1'b0;
      c_header_error  <= 1'b0;
      c_block_drop    <= 1'b0;
      c_continue      <= 1'b0;
      c_line_header   <= 1'b0;
      c_island_header <= 1'b0;
      c_island_char   <= '0;
      c_line_first    <= '0;
      c_video_count   <= '0;
    end else begin
      c_valid         <= b_valid;
      c_kill          <= lose;
      c_header_error  <= header_error;
      c_block_drop    <= b_valid & b_bad & block_start;
      c_continue      <= prev_ok;
      c_line_header   <= header_ok & (b_type[1:0] == TYPE_LINE);
      c_island_header <= header_ok & (b_type[1:0] == TYPE_ISLAND);
      c_island_char   <= island_char;
      c_line_first    <= line_first;
      c_video_count   <= video_count;
    end
  end

  always_ff @(posedge clk) begin
    c_header    <= b_header;
    c_lead_skip <= b_header & ~prev_video;
    c_lane      <= b_lane;
    c_index     <= char_index;
    c_data      <= b_data;
  end

  // stage C: word packing, line and island bookkeeping

  logic [63:0] squeezed;
  logic [63:0] video;

  // Video characters are packed to the low end. The header character is
  // squeezed out first, then a leading run that is not video is shifted out.
  always_comb begin
    squeezed = c_data;
    if (c_header) begin
      for (int p = 0; p < 3; p++) begin
        squeezed[16*p +: 16] = (2'(p) < c_lane) ? c_data[16*p +: 16] : c_data[16*(p+1) +: 16];
      end
      squeezed[63:48] = '0;
    end
  end

  assign video = c_lead_skip ? squeezed >> (16*c_lane) : squeezed;

  logic        d_flush;
  logic [47:0] packed_chars;
  logic [1:0]  packed_count;
  logic        video_ok;
  logic        line_pending;
  logic        pending_commit;
  logic        pending_lane3;
  logic [15:0] line_flags;
  logic        line_overflow;
  logic        line_lost;
  logic        flush_now;
  logic        kill;
  logic        drop_line;
  logic        cancel_word;
  logic        take_video;
  logic [1:0]  base_count;
  logic [63:0] in_mask;
  logic [111:0] combined;
  logic [2:0]  total;
  logic        emit;
  logic [63:0] word;
  logic        room_line;
  logic        room_island;
  logic        line_commit;
  logic        line_full;
  logic        resolve;
  logic        first_char_ok;
  logic [15:0] resolved_flags;
  logic        gen_line;
  logic        line_cut;

  assign line_overflow = lb_wr_en & lb_full & ~lb_discard;
  assign line_lost     = line_overflow & ~d_flush;
  assign flush_now     = c_valid & line_pending;
  assign kill          = (c_valid & c_kill) | lb_discard | pq_discard;
  assign drop_line     = kill | (line_lost & ~flush_now);

  // the closing word of a finished line is still sent if this group is lost
  assign cancel_word   = lb_discard | pq_discard | line_lost | (c_valid & c_kill & ~flush_now);
  assign take_video    = video_ok & ~drop_line;
  assign base_count    = flush_now ? 2'd0 : packed_count;

  // The packing is worked out as if the characters were taken. The late
  // take and drop decisions, which follow lb_full, only pick the result.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      in_mask[16*k +: 16] = {16{3'(k) < c_video_count}};
    end
  end

  assign combined = {64'b0, flush_now ? 48'b0 : packed_chars} | ({48'b0, video & in_mask} << (16*base_count));
  assign total    = 3'(base_count) + c_video_count;
  assign emit     = flush_now ? (packed_count != 2'd0) : (take_video & total[2]);
  assign word     = flush_now ? {16'b0, packed_chars} : combined[63:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packed_chars <= '0;
      packed_count <= '0;
    end else if (drop_line) begin
      packed_chars <= '0;
      packed_count <= '0;
    end else if (take_video) begin
      packed_chars <= (!flush_now && total[2]) ? combined[111:64] : combined[47:0];
      packed_count <= total[1:0];
    end else if (flush_now) begin
      packed_chars <= '0;
      packed_count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_wr_en <= 1'b0;
      d_flush  <= 1'b0;
    end else begin
      lb_wr_en <= emit & ~cancel_word;
      d_flush  <= flush_now;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      lb_wr_data <= word;
    end
  end

  // line records are committed at their header and written one valid group
  // later, after the previous line's last word has been closed
  assign line_commit = c_line_header & room_line & ~pq_discard & ~lb_discard;
  assign line_full   = c_line_header & ~room_line & ~pq_discard & ~lb_discard;

  assign resolve        = c_valid & line_pending;
  assign first_char_ok  = ~pending_lane3 | c_line_first[0];
  assign resolved_flags = pending_lane3 ? c_data[15:0] : line_flags;
  assign gen_line       = resolve & pending_commit & first_char_ok & ~pq_discard;
  assign line_cut       = resolve & pending_commit & ~first_char_ok & ~pq_discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      video_ok       <= 1'b0;
      line_pending   <= 1'b0;
      pending_commit <= 1'b0;
      pending_lane3  <= 1'b0;
    end else begin
      video_ok <= line_commit | (video_ok & ~drop_line & ~line_full);
      if (c_valid) begin
        line_pending   <= c_line_header;
        pending_commit <= line_commit;
        pending_lane3  <= (c_lane == 2'd3);
      end else if (pq_discard) begin
        pending_commit <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|c_line_first) begin
      line_flags <= pick(c_data, c_line_first);
    end
  end

  // line length and lines per frame

  logic [15:0] length_count;
  logic        length_valid;
  logic [16:0] length_sum;
  logic [11:0] frame_count;
  logic        frame_valid;

  assign length_sum = {1'b0, length_count} + {13'b0, c_video_count, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_count <= '0;
      length_valid <= 1'b0;
      line_length  <= '0;
    end else if (c_valid) begin
      if (c_line_header) begin
        if (length_valid && !c_kill && length_sum != 17'd0) begin
          line_length <= length_sum[16] ? 16'hFFFF : length_sum[15:0];
        end
        length_count <= '0;
        length_valid <= 1'b1;
      end else begin
        length_count <= length_sum[16] ? 16'hFFFF : length_sum[15:0];
        length_valid <= length_valid & ~c_kill;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= '0;
      frame_valid <= 1'b0;
      frame_lines <= '0;
    end else if (c_valid) begin
      if (resolve && first_char_ok) begin
        if (resolved_flags[12]) begin
          if (frame_valid) begin
            frame_lines <= frame_count;
          end
          frame_count <= 12'd1;
        end else if (frame_count != 12'hFFF) begin
          frame_count <= frame_count + 12'd1;
        end
      end
      if (c_kill) begin
        frame_valid <= 1'b0;
      end else if (resolve && first_char_ok && resolved_flags[12]) begin
        frame_valid <= 1'b1;
      end
    end
  end

  // island assembly

  logic [11:0] island_line;
  logic [12:0] island_pos;
  logic [23:0] island_header;
  logic [55:0] subpacket_even;
  logic [55:0] subpacket_odd;
  logic [3:0]  hit [19];
  logic [11:0] char_1;
  logic [12:0] char_2;
  logic [15:0] char_3;
  logic [7:0]  char_4;
  logic [7:0]  char_4_11;
  logic [15:0] char_5_12;
  logic [15:0] char_6_13;
  logic [15:0] char_7_14;
  logic [15:0] char_8_15;
  logic [15:0] char_9_16;
  logic [15:0] char_10_17;
  logic [7:0]  char_11_18;

  always_comb begin
    for (int c = 0; c < 19; c++) begin
      hit[c] = index_hit(c_island_char, c_index, 5'(c));
    end
  end

  assign char_1     = 12'(pick(c_data, hit[1]));
  assign char_2     = 13'(pick(c_data, hit[2]));
  assign char_3     = pick(c_data, hit[3]);
  assign char_4     = 8'(pick(c_data, hit[4]));
  assign char_4_11  = 8'(pick(c_data, hit[4] | hit[11]) >> 8);
  assign char_5_12  = pick(c_data, hit[5] | hit[12]);
  assign char_6_13  = pick(c_data, hit[6] | hit[13]);
  assign char_7_14  = pick(c_data, hit[7] | hit[14]);
  assign char_8_15  = pick(c_data, hit[8] | hit[15]);
  assign char_9_16  = pick(c_data, hit[9] | hit[16]);
  assign char_10_17 = pick(c_data, hit[10] | hit[17]);
  assign char_11_18 = 8'(pick(c_data, hit[11] | hit[18]));

  // subpackets 0 and 2 share one register, 1 and 3 the other
  always_ff @(posedge clk) begin
    if (|hit[1]) begin
      island_line <= char_1;
    end
    if (|hit[2]) begin
      island_pos <= char_2;
    end
    if (|hit[3]) begin
      island_header[15:0] <= char_3;
    end
    if (|hit[4]) begin
      island_header[23:16] <= char_4;
    end
    if (|(hit[4] | hit[11])) begin
      subpacket_even[7:0] <= char_4_11;
    end
    if (|(hit[5] | hit[12])) begin
      subpacket_even[23:8] <= char_5_12;
    end
    if (|(hit[6] | hit[13])) begin
      subpacket_even[39:24] <= char_6_13;
    end
    if (|(hit[7] | hit[14])) begin
      subpacket_even[55:40] <= char_7_14;
    end
    if (|(hit[8] | hit[15])) begin
      subpacket_odd[15:0] <= char_8_15;
    end
    if (|(hit[9] | hit[16])) begin
      subpacket_odd[31:16] <= char_9_16;
    end
    if (|(hit[10] | hit[17])) begin
      subpacket_odd[47:32] <= char_10_17;
    end
    if (|(hit[11] | hit[18])) begin
      subpacket_odd[55:48] <= char_11_18;
    end
  end

  // island acceptance and record scheduling

  logic [4:0]  island_wait;
  logic [4:0]  island_done;
  logic [4:0]  scheduled;
  logic        island_cut;
  logic        island_commit;
  logic        island_refused;
  logic        fifo_room;
  logic [2:0]  fifo_count;
  logic [1:0]  gen_count;

  // island_wait marks the records of the accepted island still to come
  assign island_done = {|hit[18], |hit[14], |hit[11], |hit[7], |hit[4]};
  assign scheduled   = island_done & island_wait;
  assign island_cut  = c_valid & (island_wait != 5'd0) & ~c_continue & ~pq_discard;

  // Back-to-back islands at one group a cycle bring five records per 4.75
  // cycles, so the buffer fills slowly. An island is taken only while two
  // more records fit after this cycle, which holds for twelve in a row.
  assign fifo_room      = (fifo_count == 3'd0) | (({1'b0, fifo_count} + 4'(gen_count)) <= 4'd5);
  assign island_commit  = c_island_header & room_island & fifo_room & ~pq_discard;
  assign island_refused = c_island_header & ~island_commit & ~pq_discard;

  always_ff @(posedge clk) begin
    if (!rst_n || pq_discard) begin
      island_wait <= '0;
    end else if (island_commit) begin
      island_wait <= 5'b11111;
    end else if (island_cut) begin
      island_wait <= '0;
    end else begin
      island_wait <= island_wait & ~island_done;
    end
  end

  // Records committed and not yet in the record buffer. The queue's count,
  // the buffer and this make up every record that holds a place.

  logic [6:0]  reserved;
  logic [6:0]  reserved_base;
  logic        pq_take;
  logic [2:0]  cancel_count;
  logic [2:0]  cancel_q;
  logic [6:0]  used_q;
  logic        take_q;
  logic [7:0]  in_use;

  assign pq_take       = pq_wr_en & (pq_used != 7'd64);
  assign cancel_count  = line_cut ? 3'd1 : (island_cut ? 3'(island_wait[0]) + 3'(island_wait[1]) + 3'(island_wait[2]) + 3'(island_wait[3]) + 3'(island_wait[4]) : 3'd0);
  assign reserved_base = reserved - 7'(cancel_q) - 7'(gen_count);

  // a cancelled reservation is released a cycle late, which only delays room
  always_ff @(posedge clk) begin
    if (!rst_n || pq_discard) begin
      cancel_q <= '0;
    end else begin
      cancel_q <= cancel_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pq_discard) begin
      reserved <= '0;
    end else if (line_commit) begin
      reserved <= reserved_base + 7'd1;
    end else if (island_commit) begin
      reserved <= reserved_base + 7'd5;
    end else begin
      reserved <= reserved_base;
    end
  end

  // The queue count is taken a cycle late, with the record it took in that
  // cycle added back, so that no path runs from the queue to the room flags.
  always_ff @(posedge clk) begin
    if (!rst_n || pq_discard) begin
      used_q <= '0;
      take_q <= 1'b0;
    end else begin
      used_q <= pq_used;
      take_q <= pq_take;
    end
  end

  assign in_use = {1'b0, used_q} + {7'b0, take_q} + {1'b0, reserved} + {5'b0, fifo_count};

  // Room is judged on the count that the next cycle will see, so that two
  // headers in consecutive groups never share the same free records.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_line   <= 1'b0;
      room_island <= 1'b0;
    end else if (line_commit) begin
      room_line   <= in_use <= 8'd62;
      room_island <= in_use <= 8'd54;
    end else if (island_commit) begin
      room_line   <= in_use <= 8'd58;
      room_island <= in_use <= 8'd50;
    end else begin
      room_line   <= in_use <= 8'd63;
      room_island <= in_use <= 8'd55;
    end
  end

  // stage D: record generation and the record buffer

  logic        d_gen_line;
  logic [4:0]  d_gen_island;
  logic [15:0] d_line_flags;
  logic [10:0] next_word;
  logic [10:0] first_word;
  logic [59:0] entry_line;
  logic [59:0] entry_position;
  logic [59:0] entry_subpacket [4];
  logic [59:0] entry_first;
  logic [59:0] entry_second;
  logic [59:0] fifo [FIFO_DEPTH];
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [59:0] fifo_head;

  always_ff @(posedge clk) begin
    if (!rst_n || pq_discard) begin
      d_gen_line   <= 1'b0;
      d_gen_island <= '0;
    end else begin
      d_gen_line   <= gen_line;
      d_gen_island <= scheduled;
    end
  end

  always_ff @(posedge clk) begin
    if (gen_line) begin
      d_line_flags <= resolved_flags;
    end
  end

  assign next_word      = lb_wr_addr + 11'd1;
  assign first_word     = (lb_wr_en & ~lb_full) ? next_word : lb_wr_addr;
  assign entry_line     = {KIND_LINE, 7'b0, first_word, 24'b0, d_line_flags};
  assign entry_position = {KIND_POSITION, 9'b0, island_header, island_pos, island_line};

  for (genvar k = 0; k < 4; k++) begin : g_subpacket
    assign entry_subpacket[k] = {KIND_SUBPKT, 2'(k), (k % 2 == 0) ? subpacket_even : subpacket_odd};
  end

  // at most two records a cycle: position with subpacket 0, or 1 with 2
  assign gen_count = 2'(d_gen_line) + 2'(d_gen_island[0]) + 2'(d_gen_island[1]) + 2'(d_gen_island[2]) + 2'(d_gen_island[3]) + 2'(d_gen_island[4]);

  always_comb begin
    if (d_gen_line) begin
      entry_first = entry_line;
    end else if (d_gen_island[0]) begin
      entry_first = entry_position;
    end else if (d_gen_island[1]) begin
      entry_first = entry_subpacket[0];
    end else if (d_gen_island[2]) begin
      entry_first = entry_subpacket[1];
    end else if (d_gen_island[3]) begin
      entry_first = entry_subpacket[2];
    end else begin
      entry_first = entry_subpacket[3];
    end
  end

  assign entry_second = d_gen_island[0] ? entry_subpacket[0] : entry_subpacket[2];

  always_ff @(posedge clk) begin
    if (gen_count != 2'd0) begin
      fifo[fifo_write] <= entry_first;
    end
    if (gen_count == 2'd2) begin
      fifo[fifo_step(fifo_write, 2'd1)] <= entry_second;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pq_discard) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      fifo_write <= fifo_step(fifo_write, gen_count);
      fifo_read  <= fifo_step(fifo_read, 2'(pq_take));
      fifo_count <= fifo_count + 3'(gen_count) - 3'(pq_take);
    end
  end

  always_comb begin
    fifo_head = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      fifo_head = fifo_head | (fifo[i] & {60{fifo_read == 3'(i)}});
    end
  end

  assign pq_wr_en   = (fifo_count != 3'd0);
  assign pq_wr_data = {fifo_head[59:58], 4'b0, fifo_head[57:0]};

  // event pulses

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_error   <= 1'b0;
      block_drop  <= 1'b0;
      island_drop <= 1'b0;
      overflow    <= 1'b0;
    end else begin
      pkt_error   <= c_valid & c_header_error;
      block_drop  <= c_block_drop;
      island_drop <= island_refused;
      overflow    <= line_overflow | line_full;
    end
  end

endmodule
