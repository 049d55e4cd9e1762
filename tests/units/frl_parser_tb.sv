`timescale 1ns / 1ps

module frl_parser_tb;

  localparam int GAP = 0;
  localparam int VIDEO = 1;
  localparam int ISLAND = 2;
  localparam int LINE = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [63:0] in_data = '0;
  logic        in_first = 1'b0;
  logic        in_dropped = 1'b0;
  logic        in_bad = 1'b0;
  logic        lb_wr_en;
  logic [63:0] lb_wr_data;
  logic [10:0] lb_wr_addr;
  logic        lb_full;
  logic        lb_discard = 1'b0;
  logic        pq_wr_en;
  logic [63:0] pq_wr_data;
  logic [6:0]  pq_used;
  logic        pq_discard;
  logic        pkt_error;
  logic        block_drop;
  logic        island_drop;
  logic        overflow;
  logic [15:0] line_length;
  logic [11:0] frame_lines;

  frl_parser dut (.*);

  always #0.5 clk = ~clk;

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("error at %0t: %s", $time, text);
  endtask

  // line buffer stand-in: a word counter, full on request or while discarding
  bit          force_full = 1'b0;
  int          lb_count = 0;
  int          refused = 0;
  int          refused_at [$];
  logic [63:0] lb_words [$];

  assign pq_discard = lb_discard;
  assign lb_full    = force_full | lb_discard;
  assign lb_wr_addr = 11'(lb_count);

  always @(posedge clk) begin
    if (rst_n && lb_wr_en && !lb_full) begin
      lb_words.push_back(lb_wr_data);
      lb_count <= lb_count + 1;
    end
    if (lb_wr_en && force_full && !lb_discard) begin
      refused++;
      refused_at.push_back(lb_count);
    end
  end

  // packet queue stand-in, popped at one record a cycle unless stopped
  bit          pop_on = 1'b1;
  logic [6:0]  pq_count = '0;
  logic [63:0] pq_records [$];

  assign pq_used = pq_discard ? 7'd64 : pq_count;

  always @(posedge clk) begin
    if (pq_discard) begin
      pq_count <= '0;
    end else begin
      pq_count <= pq_count + 7'(rst_n && pq_wr_en && pq_used != 7'd64) - 7'(pop_on && pq_count != 0);
    end
    if (rst_n && pq_wr_en && pq_used != 7'd64) begin
      pq_records.push_back(pq_wr_data);
    end
  end

  int seen_pkt_error = 0;
  int seen_block_drop = 0;
  int seen_island_drop = 0;
  int seen_overflow = 0;
  int fifo_peak = 0;

  always @(posedge clk) begin
    seen_pkt_error += int'(rst_n & pkt_error);
    seen_block_drop += int'(rst_n & block_drop);
    seen_island_drop += int'(rst_n & island_drop);
    seen_overflow += int'(rst_n & overflow);
    if (int'(dut.fifo_count) > fifo_peak) begin
      fifo_peak = int'(dut.fifo_count);
    end
    if (rst_n && !pq_discard && int'(dut.fifo_count) + int'(dut.gen_count) - int'(dut.pq_take) > 6) begin
      fail("record buffer overflow");
    end
  end

  // model of what the parser must write, run on each super block as it is sent
  bit          video_ok = 1'b0;
  bit          room_mode = 1'b0;
  int          model_used = 0;
  byte         partial [$];
  logic [63:0] exp_words [$];
  logic [63:0] exp_records [$];
  int          exp_line_start [$];
  bit          exp_line_clean [$];
  int          exp_pkt_error = 0;
  int          exp_block_drop = 0;
  int          exp_island_drop = 0;
  int          exp_overflow = 0;

  task automatic close_word();
    logic [63:0] word;
    word = '0;
    for (int i = 0; i < partial.size(); i++) begin
      word[8*i +: 8] = partial[i];
    end
    exp_words.push_back(word);
    partial.delete();
  endtask

  task automatic model_char(input logic [15:0] value);
    if (video_ok) begin
      partial.push_back(value[7:0]);
      partial.push_back(value[15:8]);
      if (partial.size() == 8) begin
        close_word();
      end
    end
  endtask

  logic [15:0] sb [2000];
  int          fill = 0;
  int          pk_pos [$];
  int          pk_type [$];

  task automatic model_line(input logic [15:0] flags, input bit complete);
    if (partial.size() != 0) begin
      close_word();
    end
    if (!complete) begin
      video_ok = 1'b0;
    end else if (!room_mode || model_used <= 63) begin
      exp_records.push_back({2'b00, 46'b0, flags});
      exp_line_start.push_back(exp_words.size());
      exp_line_clean.push_back(1'b1);
      video_ok = 1'b1;
      model_used++;
    end else begin
      exp_overflow++;
      video_ok = 1'b0;
    end
  endtask

  task automatic model_island(input int p, input int cut);
    logic [7:0]  bytes [32];
    logic [55:0] payload;
    for (int i = 0; i < 16; i++) begin
      bytes[2*i]   = sb[p+3+i][7:0];
      bytes[2*i+1] = sb[p+3+i][15:8];
    end
    // an island cut by a lost block keeps the records completed before it
    if (!room_mode || model_used <= 55) begin
      if (p + 4 < cut) begin
        exp_records.push_back({2'b01, 13'b0, bytes[2], bytes[1], bytes[0], sb[p+2][12:0], sb[p+1][11:0]});
        model_used++;
      end
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < 7; j++) begin
          payload[8*j +: 8] = bytes[3+7*k+j];
        end
        if (p + ((k == 0) ? 7 : (k == 1) ? 11 : (k == 2) ? 14 : 18) < cut) begin
          exp_records.push_back({2'b10, 4'b0, 2'(k), payload});
          model_used++;
        end
      end
    end else begin
      exp_island_drop++;
    end
  endtask

  task automatic model_super_block(input int cut);
    for (int i = 0; i < pk_pos.size(); i++) begin
      int p;
      int length;
      p = pk_pos[i];
      length = int'(sb[p][11:0]);
      if (p >= cut) begin
        break;
      end
      if (pk_type[i] == VIDEO) begin
        for (int c = 1; c < length && p + c < cut; c++) begin
          model_char(sb[p+c]);
        end
      end else if (pk_type[i] == ISLAND) begin
        model_island(p, cut);
      end else if (pk_type[i] == LINE) begin
        model_line(sb[p+1], p + 1 < cut);
      end
    end
    if (cut < 2000) begin
      video_ok = 1'b0;
      partial.delete();
      if (exp_line_clean.size() != 0) begin
        exp_line_clean[exp_line_clean.size()-1] = 1'b0;
      end
    end
  endtask

  // stream generator

  int rate = 100;
  int mode = 0;

  localparam int MODE_NORMAL = 0;
  localparam int MODE_PKT_ERROR = 1;
  localparam int MODE_BAD_BLOCK = 2;
  localparam int MODE_TRUNCATED = 3;
  localparam int MODE_LOST = 4;

  // the corrector marks the first super block after one that it cut or lost
  bit dropped_next = 1'b1;

  task automatic put(input logic [15:0] value);
    sb[fill] = value;
    fill++;
  endtask

  task automatic open_packet(input int kind, input int length);
    pk_pos.push_back(fill);
    pk_type.push_back(kind);
    put({4'(kind), 12'(length)});
  endtask

  task automatic send_group(input logic [63:0] data, input bit first, input bit dropped, input bit bad);
    while ($urandom_range(99) >= rate) begin
      @(posedge clk);
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_dropped <= 1'b0;
      in_bad <= 1'b0;
    end
    @(posedge clk);
    in_valid <= 1'b1;
    in_data <= data;
    in_first <= first;
    in_dropped <= dropped;
    in_bad <= bad;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_dropped <= 1'b0;
      in_bad <= 1'b0;
    end
  endtask

  task automatic send_super_block();
    int cut;
    int groups;
    bit bad;
    cut = 2000;
    groups = 500;
    bad = 1'b0;
    if (fill < 2000) begin
      open_packet(GAP, 2000 - fill);
      while (fill < 2000) begin
        put(16'($urandom));
      end
    end
    if (mode == MODE_PKT_ERROR && pk_pos.size() > 4) begin
      int i;
      i = pk_pos.size() / 2;
      cut = pk_pos[i];
      sb[cut][15:12] = 4'd7;
      exp_pkt_error++;
      mode = MODE_NORMAL;
    end else if (mode == MODE_BAD_BLOCK || mode == MODE_TRUNCATED) begin
      cut = 500 * $urandom_range(1, 3);
      bad = (mode == MODE_BAD_BLOCK);
      groups = bad ? 500 : cut / 4;
      exp_block_drop += bad ? (2000 - cut) / 500 : 0;
      mode = MODE_NORMAL;
    end else if (mode == MODE_LOST) begin
      cut = 0;
      groups = 0;
      mode = MODE_NORMAL;
    end
    model_super_block(cut);
    for (int g = 0; g < groups; g++) begin
      send_group({sb[4*g+3], sb[4*g+2], sb[4*g+1], sb[4*g]}, g == 0, g == 0 && dropped_next, bad && 4 * g >= cut);
    end
    dropped_next = groups < 500;
    idle($urandom_range(3));
    fill = 0;
    pk_pos.delete();
    pk_type.delete();
  endtask

  // room for a packet of this length, closing the super block if needed
  task automatic make_room(input int length);
    if (2000 - fill != length && 2000 - fill < length + 4) begin
      send_super_block();
    end
  endtask

  task automatic add_gap(input int length);
    make_room(length);
    open_packet(GAP, length);
    repeat (length - 1) begin
      put(16'($urandom));
    end
  endtask

  task automatic add_line(input int number, input logic [3:0] flags);
    make_room(4);
    open_packet(LINE, 4);
    put({flags, 12'(number)});
    put(16'd0);
    put(16'd0);
  endtask

  task automatic add_island(input int number, input int position);
    make_room(19);
    open_packet(ISLAND, 19);
    put(16'(number));
    put(16'(position));
    for (int i = 0; i < 15; i++) begin
      put(16'($urandom));
    end
    put({8'd0, 8'($urandom)});
  endtask

  task automatic add_video(input int chars, input int islands, input int number);
    int left;
    left = chars;
    while (left > 0) begin
      int chunk;
      int space;
      if (islands > 0 && $urandom_range(3) == 0) begin
        add_island(number, 2 * $urandom_range(1000));
        islands--;
      end
      if ($urandom_range(5) == 0) begin
        add_gap($urandom_range(4, 30));
      end
      chunk = $urandom_range(3, 60);
      chunk = (chunk > left) ? left : chunk;
      chunk = (left - chunk < 3) ? left : chunk;
      space = 2000 - fill - 1;
      if (space < chunk && space - 4 >= 3 && left - (space - 4) >= 3) begin
        chunk = space - 4;
      end
      make_room(chunk + 1);
      open_packet(VIDEO, chunk + 1);
      repeat (chunk) begin
        put(16'($urandom));
      end
      left -= chunk;
    end
    while (islands > 0) begin
      add_island(number, 2 * $urandom_range(1000));
      islands--;
    end
  endtask

  int last_video_bytes = 0;

  // one frame of twelve lines, three without video
  task automatic add_frame(input int bytes_low, input int bytes_high);
    for (int n = 0; n < 12; n++) begin
      add_line(n, {2'b11, n >= 3, n == 0});
      if (n >= 3) begin
        last_video_bytes = 6 * $urandom_range(bytes_low / 6, bytes_high / 6);
        add_video(last_video_bytes / 2, $urandom_range(2), n);
      end else begin
        add_island(n, 100);
        add_gap($urandom_range(4, 40));
      end
    end
  endtask

  // final comparison of the records and of the words of every line

  task automatic check_output();
    int line_addr [$];
    int line;
    int record_count;
    int last_addr;
    last_addr = 0;
    record_count = (pq_records.size() < exp_records.size()) ? pq_records.size() : exp_records.size();
    if (pq_records.size() != exp_records.size()) begin
      fail($sformatf("%0d records written, %0d expected", pq_records.size(), exp_records.size()));
    end
    for (int i = 0; i < record_count; i++) begin
      logic [63:0] got;
      got = pq_records[i];
      // word addresses wrap at 2048, lines are far shorter
      if (got[63:62] == 2'b00) begin
        last_addr = last_addr + ((int'(got[50:40]) - last_addr) & 2047);
        line_addr.push_back(last_addr);
        got[50:40] = '0;
      end
      if (got !== exp_records[i]) begin
        fail($sformatf("record %0d is %h, expected %h", i, pq_records[i], exp_records[i]));
        break;
      end
    end
    if (line_addr.size() != exp_line_start.size()) begin
      fail("line record count differs");
      return;
    end
    if (line_addr.size() != 0 && line_addr[0] != 0) begin
      fail("words written before the first line record");
    end
    for (line = 0; line < line_addr.size(); line++) begin
      int first;
      int stop;
      int exp_first;
      int exp_stop;
      bit lenient;
      first = line_addr[line];
      stop = (line + 1 < line_addr.size()) ? line_addr[line+1] : lb_count;
      exp_first = exp_line_start[line];
      exp_stop = (line + 1 < exp_line_start.size()) ? exp_line_start[line+1] : exp_words.size();
      lenient = !exp_line_clean[line];
      foreach (refused_at[i]) begin
        lenient |= (refused_at[i] == stop);
      end
      if (stop < first || (!lenient && stop - first != exp_stop - exp_first) || stop - first > exp_stop - exp_first) begin
        fail($sformatf("line %0d has %0d words, expected %0d", line, stop - first, exp_stop - exp_first));
      end else begin
        for (int w = 0; w < stop - first; w++) begin
          if (lb_words[first+w] !== exp_words[exp_first+w]) begin
            fail($sformatf("line %0d word %0d is %h, expected %h", line, w, lb_words[first+w], exp_words[exp_first+w]));
            break;
          end
        end
      end
    end
  endtask

  initial begin
    idle(4);
    @(posedge clk);
    rst_n <= 1'b1;
    idle(4);

    // clean frames at two thirds of the link rate, video before the first line record
    rate = 67;
    add_video(40, 0, 0);
    add_frame(60, 400);
    add_frame(60, 400);

    // a packet error, then recovery at the next line record
    mode = MODE_PKT_ERROR;
    add_frame(60, 300);
    send_super_block();
    if (mode != MODE_NORMAL) fail("packet error not placed");

    // an uncorrectable block, then a super block cut short
    rate = 80;
    mode = MODE_BAD_BLOCK;
    add_frame(60, 300);
    send_super_block();
    if (mode != MODE_NORMAL) fail("bad block not placed");
    mode = MODE_TRUNCATED;
    add_frame(60, 300);
    send_super_block();
    if (mode != MODE_NORMAL) fail("short super block not placed");

    // a super block of which no block arrives, in mid line, after a whole one
    send_super_block();
    add_line(30, 4'b1110);
    add_video(1200, 0, 30);
    send_super_block();
    mode = MODE_LOST;
    add_video(1200, 0, 30);
    send_super_block();
    if (mode != MODE_NORMAL) fail("lost super block not placed");
    add_video(600, 0, 30);
    add_line(31, 4'b1110);
    add_video(300, 0, 31);
    send_super_block();

    // sixteen islands back to back at full rate, with the queue not read
    rate = 100;
    send_super_block();
    for (int burst = 0; burst < 16; burst++) begin
      idle(80);
      pop_on = 1'b0;
      room_mode = 1'b1;
      model_used = 0;
      add_gap(4 + burst % 8);
      if (burst < 8) begin
        add_line(40 + burst, 4'b1100);
      end
      for (int i = 0; i < 16; i++) begin
        add_island(40 + burst, 48 * i);
      end
      for (int n = 0; n < 10; n++) begin
        add_line(50 + n, 4'b1100);
      end
      send_super_block();
      idle(40);
      room_mode = 1'b0;
      pop_on = 1'b1;
    end
    idle(80);

    // a pix reset seen by both queues between super blocks
    add_frame(60, 300);
    send_super_block();
    idle(20);
    lb_discard = 1'b1;
    video_ok = 1'b0;
    partial.delete();
    exp_line_clean[exp_line_clean.size()-1] = 1'b0;
    idle(12);
    lb_discard = 1'b0;
    idle(4);

    // a full line buffer in mid line
    rate = 100;
    send_super_block();
    add_line(20, 4'b1110);
    add_video(400, 0, 20);
    add_line(21, 4'b1110);
    add_video(200, 1, 21);
    fork
      begin
        send_super_block();
      end
      begin
        repeat (60) @(posedge clk);
        for (int wait_cycles = 0; wait_cycles < 400 && !lb_wr_en; wait_cycles++) begin
          @(posedge clk);
        end
        force_full = 1'b1;
        repeat (8) @(posedge clk);
        force_full = 1'b0;
      end
    join

    // two clean frames to close
    rate = 90;
    add_frame(60, 400);
    add_frame(60, 400);
    add_line(0, 4'b1101);
    send_super_block();
    idle(200);

    check_output();
    if (seen_pkt_error != exp_pkt_error) fail($sformatf("pkt_error %0d, expected %0d", seen_pkt_error, exp_pkt_error));
    if (seen_block_drop != exp_block_drop) fail($sformatf("block_drop %0d, expected %0d", seen_block_drop, exp_block_drop));
    if (seen_island_drop != exp_island_drop || exp_island_drop != 72) fail($sformatf("island_drop %0d, expected %0d", seen_island_drop, exp_island_drop));
    if (seen_overflow != exp_overflow + refused || refused == 0) fail($sformatf("overflow %0d, %0d refused", seen_overflow, refused));
    if (frame_lines != 12'd12) fail($sformatf("frame_lines %0d", frame_lines));
    if (line_length != 16'(last_video_bytes)) fail($sformatf("line_length %0d, expected %0d", line_length, last_video_bytes));
    if (errors == 0) begin
      $display("frl_parser_tb: %0d words, %0d records, %0d island drops, %0d refused, record buffer peak %0d", lb_count, pq_records.size(), seen_island_drop, refused, fifo_peak);
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
