// The default raster of 190 by 9 pixels runs every scenario. With the 4K60 timing and SCENARIOS at 0
// the bench carries two clean frames.
module pix_timing_tb #(
    parameter int H_ACTIVE = 70,
    parameter int H_FRONT = 8,
    parameter int H_SYNC = 8,
    parameter int H_BACK = 104,
    parameter int V_ACTIVE = 5,
    parameter int V_FRONT = 1,
    parameter int V_SYNC = 1,
    parameter int V_BACK = 2,
    parameter int SET_POINT = 300,
    parameter bit SCENARIOS = 1'b1
);

    import tmds_model::*;

    localparam int H_BLANK = H_FRONT + H_SYNC + H_BACK;
    localparam int H_PAIRS = (H_BLANK + H_ACTIVE) / 2;
    localparam int V_BLANK = V_FRONT + V_SYNC + V_BACK;
    localparam int V_TOTAL = V_BLANK + V_ACTIVE;
    localparam int LINE_WORDS = (3 * H_ACTIVE + 7) / 8;
    localparam int LAG = 3;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic cfg_valid = 1'b0;
    logic tmds_ready = 1'b0;
    logic island_en = 1'b1;
    logic video_en = 1'b1;
    logic discard = 1'b0;

    logic        lb_rd_req;
    logic        lb_rd_skip;
    logic [10:0] lb_rd_addr;
    logic [10:0] lb_rd_avail;
    logic [63:0] lb_rd_data;
    logic        lb_rd_data_valid;
    logic        pq_rd_valid;
    logic [63:0] pq_rd_data;
    logic        pq_rd_pop;
    logic        pq_full;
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
    logic        sample;
    logic        running;
    logic        underrun;
    logic        realign;
    logic        skipped;
    logic        late_island;

    pix_timing u_timing (
        .clk(clk), .rst_n(rst_n),
        .h_active(13'(H_ACTIVE)), .h_front(12'(H_FRONT)), .h_sync(12'(H_SYNC)), .h_back(12'(H_BACK)),
        .v_active(12'(V_ACTIVE)), .v_front(12'(V_FRONT)), .v_sync(12'(V_SYNC)), .v_back(12'(V_BACK)),
        .video_en(video_en), .scramble_en(1'b1), .island_en(island_en), .mute_en(1'b0), .set_point(13'(SET_POINT)),
        .cfg_valid(cfg_valid), .tmds_ready(tmds_ready),
        .lb_rd_req(lb_rd_req), .lb_rd_skip(lb_rd_skip), .lb_rd_addr(lb_rd_addr), .lb_rd_avail(lb_rd_avail),
        .lb_rd_data(lb_rd_data), .lb_rd_data_valid(lb_rd_data_valid), .lb_discard(discard),
        .pq_rd_valid(pq_rd_valid), .pq_rd_data(pq_rd_data), .pq_rd_pop(pq_rd_pop), .pq_full(pq_full),
        .pq_discard(discard),
        .sym_kind(sym_kind), .sym_hsync(sym_hsync), .sym_vsync(sym_vsync), .sym_data(sym_data),
        .sym_frame(sym_frame), .sym_scramble(sym_scramble), .isl_load(isl_load),
        .isl_header_write(isl_header_write), .isl_sub_write(isl_sub_write), .isl_rec(isl_rec),
        .sample(sample), .running(running),
        .underrun(underrun), .realign(realign), .skipped(skipped), .late_island(late_island)
    );

    // the output chain behind the generator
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
    logic [59:0] tmds_data;

    island_encoder u_island (
        .clk(clk), .rst_n(rst_n),
        .in_kind(sym_kind), .in_hsync(sym_hsync), .in_vsync(sym_vsync), .in_data(sym_data),
        .in_frame(sym_frame), .in_scramble(sym_scramble), .in_load(isl_load),
        .header_write(isl_header_write), .sub_write(isl_sub_write), .rec_data(isl_rec),
        .out_kind(isl_kind), .out_hsync(isl_hsync), .out_vsync(isl_vsync), .out_data(isl_data),
        .out_frame(isl_frame), .out_scramble(isl_scramble)
    );

    tmds_scrambler u_scr (
        .clk(clk), .rst_n(rst_n),
        .in_kind(isl_kind), .in_hsync(isl_hsync), .in_vsync(isl_vsync), .in_data(isl_data),
        .in_frame(isl_frame), .in_scramble(isl_scramble),
        .out_kind(scr_kind), .out_hsync(scr_hsync), .out_vsync(scr_vsync), .out_data(scr_data)
    );

    for (genvar c = 0; c < 3; c++) begin : g_tmds
        tmds_encoder #(.CHANNEL(c)) u_tmds (
            .clk(clk), .rst_n(rst_n),
            .kind(scr_kind), .hsync(scr_hsync), .vsync(scr_vsync),
            .data0(scr_data[8*c +: 8]), .data1(scr_data[24 + 8*c +: 8]),
            .tmds(tmds_data[20*c +: 20])
        );
    end

    always #5 clk = !clk;

    int errors = 0;
    int now = 0;

    always @(posedge clk) now <= now + 1;

    // line buffer stand-in, write pointer seen LAG cycles late
    logic [63:0] lb_mem [1024];
    logic [10:0] wr_ptr = 11'd0;
    logic [10:0] wr_seen [LAG];
    logic [10:0] rd_ptr = 11'd0;
    logic [63:0] read_stage;
    logic        read_pending = 1'b0;

    assign lb_rd_addr = rd_ptr;
    assign lb_rd_avail = discard ? 11'd0 : wr_seen[LAG-1] - rd_ptr;

    always @(posedge clk) begin
        for (int i = LAG - 1; i > 0; i--) wr_seen[i] <= wr_seen[i-1];
        wr_seen[0] <= wr_ptr;
        if ((lb_rd_req || lb_rd_skip) && ((lb_rd_req && lb_rd_skip) || (lb_rd_avail == 11'd0))) begin
            errors++;
            $display("%0d: line buffer request %b %b with %0d words", now, lb_rd_req, lb_rd_skip, lb_rd_avail);
        end
        read_pending <= lb_rd_req && !discard && rst_n;
        read_stage <= lb_mem[rd_ptr[9:0]];
        lb_rd_data_valid <= read_pending && !discard;
        if (read_pending) lb_rd_data <= read_stage;
        if (discard || !rst_n) begin
            rd_ptr <= 11'd0;
        end else if (lb_rd_req || lb_rd_skip) begin
            rd_ptr <= rd_ptr + 11'd1;
        end
    end

    // packet queue stand-in, first word fall through, records seen LAG cycles after they are written
    logic [63:0] pq [256];
    int          pq_time [256];
    logic [7:0]  pq_head = 8'd0;
    logic [7:0]  pq_tail = 8'd0;

    assign pq_rd_valid = !discard && (pq_head != pq_tail) && (pq_time[pq_head] + LAG <= now);
    assign pq_rd_data = pq[pq_head];

    // Around the held short line the stand-in keeps to the queue's 64 records and to the parser's rules: an
    // island needs nine free records and a line record one, and after a dropped line record no video is
    // written until a later line record is. The floods of the other scenarios need a deeper queue.
    logic queue_limited = 1'b0;
    logic video_blocked = 1'b0;
    int   records_dropped = 0;

    assign pq_full = queue_limited && !discard && (8'(pq_tail - pq_head) >= 8'd64)
                     && (pq_time[8'(pq_head + 8'd63)] + LAG <= now);

    function automatic int records_free();
        return 64 - int'(8'(pq_tail - pq_head));
    endfunction

    // the last line record taken in Wait is where the raster starts
    int start_line = 0;

    always @(posedge clk) begin
        if (pq_rd_pop) begin
            if (!pq_rd_valid) begin
                errors++;
                $display("%0d: pop of an empty queue", now);
            end else begin
                if (!running && (pq_rd_data[63:62] == 2'b00)) start_line = int'(pq_rd_data[11:0]);
                pq_head <= pq_head + 8'd1;
            end
        end
    end

    function automatic logic [7:0] video_byte(input int line, input int index);
        return 8'((line * 37) ^ (index * 11) ^ (index >> 3) * 5);
    endfunction

    // what the source sent for a line, and what the output must show
    typedef struct {
        int          islands;
        int          position [4];
        logic        send [4];
        logic [23:0] header [4];
        logic [55:0] sub [4][4];
        int          black_pairs;
        int          black_from;
        int          checked_pairs;
        logic        hsync_pol;
        logic        vsync_pol;
    } line_plan_t;

    line_plan_t plan [V_TOTAL];

    // records that the source holds back and releases together later
    logic        holding = 1'b0;
    logic [63:0] held_records [$];

    task automatic push_record(input logic [63:0] record);
        if (holding) begin
            held_records.push_back(record);
            return;
        end
        pq[pq_tail] = record;
        pq_time[pq_tail] = now;
        pq_tail = pq_tail + 8'd1;
    endtask

    task automatic push_word(input logic [63:0] word);
        if (video_blocked) return;
        lb_mem[wr_ptr[9:0]] = word;
        wr_ptr = wr_ptr + 11'd1;
    endtask

    task automatic push_video(input int line, input int first, input int last);
        for (int w = first; w < last; w++) begin
            logic [63:0] word;
            for (int b = 0; b < 8; b++) begin
                word[8*b +: 8] = (8 * w + b < 3 * H_ACTIVE) ? video_byte(line, 8 * w + b) : 8'd0;
            end
            push_word(word);
        end
    endtask

    // source scenarios, by source line count, nine lines apart
    localparam int FIRST = SCENARIOS ? 20 : 1 << 30;
    localparam int EXTRA_WORD = FIRST + 2;
    localparam int SHORT_LINE = FIRST + 11;
    localparam int LATE_DATA = FIRST + 20;
    localparam int LATE_ISLANDS = FIRST + 29;
    localparam int NO_RECORD = FIRST + 38;
    localparam int DISCARD = FIRST + 47;
    localparam int NO_ISLANDS = FIRST + 56;
    localparam int RESET = FIRST + 68;
    localparam int VIDEO_OFF = FIRST + 80;
    localparam int WRONG_LINE = FIRST + 92;
    localparam int CONFIG_LOST = FIRST + 101;
    localparam int ISLAND_FLOOD = FIRST + 115;
    localparam int POLARITY = FIRST + 125;
    localparam int BOUNDED = FIRST + 136;
    localparam int EMPTY_LINE = FIRST + 145;
    localparam int HELD_SHORT = FIRST + 149;
    localparam int HALF_LINE = FIRST + 172;
    localparam int EMPTY_LATE = FIRST + 190;
    localparam int SPAN = 9;

    // words of the line being sent, paced over one source line
    int job_line = 0;
    int job_words = 0;
    int job_sent = 0;
    int job_limit = 0;
    int held_line = 0;
    int held_from = 0;
    logic stale_next = 1'b0;
    int half_line = -1;
    int discard_pairs = 0;
    int empty_pending [$];
    int late_line = -1;

    // position of the reference raster
    int check_line = 0;
    int check_pair = 0;

    task automatic send_line(input int count, input int line);
        line_plan_t p;
        logic active;
        logic long_blanking;
        logic wrong_number;
        int   extra_islands;
        // the frame after the held short line looks like one long vertical blanking, with six islands a line
        long_blanking = (count > HELD_SHORT) && (count <= HELD_SHORT + SPAN);
        active = (line >= V_BLANK) && !long_blanking;
        queue_limited = (count >= HELD_SHORT - 1) && (count <= HELD_SHORT + 2 * SPAN);
        p.islands = 0;
        p.black_pairs = 0;
        p.black_from = H_ACTIVE / 2;
        p.checked_pairs = H_ACTIVE / 2;
        p.hsync_pol = count < POLARITY;
        p.vsync_pol = count >= POLARITY;
        // two lines without records: the queue is empty at the first one's pixel 0
        if ((count == NO_RECORD) || (count == NO_RECORD + 1)) begin
            plan[line] = p;
            return;
        end
        // a record with the number of the line after it, taken ahead with its islands, realigns at pixel 0, and
        // before the short line Wait then holds the short line's record
        // the first active record after the discard points behind the read pointer, and Wait drops it
        wrong_number = (count == WRONG_LINE) || (count == HELD_SHORT - 1);
        if (!queue_limited || (records_free() >= 1)) begin
            push_record({2'b00, 11'd0, (stale_next && active) ? wr_ptr - 11'd8 : wr_ptr, 24'd0, p.vsync_pol,
                         p.hsync_pol, active, line == 0, 12'(wrong_number ? (line + 1) % V_TOTAL : line)});
            video_blocked = 1'b0;
        end else begin
            video_blocked = 1'b1;
            records_dropped++;
        end
        if (active) stale_next = 1'b0;
        // an empty line whose island records come with the next line's record, just before its pixel 0
        if (count == EMPTY_LATE) begin
            holding = 1'b1;
            late_line = line;
        end
        if (active) begin
            // the second island at the last position allowed on an active line
            p.position[0] = 0;
            p.position[1] = H_BLANK - 56;
            p.islands = 2;
            if (count == EMPTY_LATE) begin
                p.position[0] = H_BLANK - 56;
                p.islands = 1;
            end
            if (count == LATE_ISLANDS) begin
                // too close to the first, past the last position before the video preamble, and past the line
                p.position[1] = 20;
                p.position[2] = 66;
                p.position[3] = 8190;
                p.islands = 4;
            end
        end else if (count == ISLAND_FLOOD) begin
            // more islands than the line can carry: the last ones are still queued at the next pixel 0
            p.position = '{0, 48, 96, 136};
            p.islands = 4;
        end else begin
            p.position[0] = 0;
            p.position[1] = 136;
            p.islands = 2;
        end
        for (int i = 0; i < p.islands; i++) begin
            p.send[i] = ((count != LATE_ISLANDS) || (i == 0)) && !wrong_number
                        && ((count != ISLAND_FLOOD) || (i < 3))
                        && (((count != ISLAND_FLOOD + 1) && (count != SHORT_LINE + 1)) || (i > 0));
            p.header[i] = 24'($urandom);
            for (int k = 0; k < 4; k++) p.sub[i][k] = {24'($urandom), 32'($urandom)};
            if (!queue_limited || (records_free() >= 9)) begin
                push_record({2'b01, 13'd0, p.header[i], 13'(p.position[i]), 12'(line)});
                for (int k = 0; k < 4; k++) push_record({2'b10, 4'd0, 2'(k), p.sub[i][k]});
            end else begin
                p.send[i] = 1'b0;
                records_dropped += 5;
            end
        end
        // on the short line the flood keeps the queue head busy, so its read pointer runs into the next line
        extra_islands = ((count == ISLAND_FLOOD) || long_blanking) ? 6 : (count == SHORT_LINE) ? 14 : 0;
        for (int i = 0; i < extra_islands; i++) begin
            if (!queue_limited || (records_free() >= 9)) begin
                push_record({2'b01, 13'd0, 24'($urandom), 13'd136, 12'(line)});
                for (int k = 0; k < 4; k++) push_record({2'b10, 4'd0, 2'(k), 56'd0});
            end else begin
                records_dropped += 5;
            end
        end
        if (active) begin
            job_line = line;
            job_words = LINE_WORDS;
            job_sent = 0;
            if (count == EXTRA_WORD) job_words = LINE_WORDS + 1;
            if (count == SHORT_LINE) begin
                job_words = LINE_WORDS - 1;
                p.checked_pairs = H_ACTIVE / 2 - 1;
            end
            if (count == BOUNDED) begin
                job_words = LINE_WORDS - 1;
                p.black_from = H_ACTIVE / 2 - 1;
            end
            if ((count == EMPTY_LINE) || (count == EMPTY_LATE)) begin
                job_words = 0;
                p.black_from = 0;
                empty_pending.push_back(line);
            end
            if (count == HELD_SHORT) begin
                job_words = 3;
                p.black_from = 4;
            end
            job_limit = job_words;
            if (count == LATE_DATA) begin
                job_limit = LINE_WORDS / 2;
                held_line = line;
                held_from = LINE_WORDS / 2;
                p.checked_pairs = 0;
            end
            // half the words and never the rest, with a peer reset in the black run
            if (count == HALF_LINE) begin
                job_limit = LINE_WORDS / 2;
                p.black_from = 8 * (LINE_WORDS / 2) / 6;
                half_line = line;
            end
            if (count == SHORT_LINE + 1) p.black_pairs = 2;
        end else begin
            job_words = 0;
        end
        plan[line] = p;
    endtask

    // the source runs at the raster rate: the record of each line and its islands come at the start of the
    // source line before it, and its words are spread over that source line
    int source_count = 0;
    int source_pair = 0;
    int lag = 0;

    initial begin
        for (int i = 0; i < LAG; i++) wr_seen[i] = 11'd0;
        wait (rst_n);
        forever begin
            @(negedge clk);
            // the second half of a late line comes two source lines late, and the source stays one line later
            if ((source_pair == 0) && (source_count == LATE_DATA + 1)) begin
                lag = 1;
            end else if ((source_pair == 0) && (source_count != LATE_DATA + 2)) begin
                send_line(source_count - lag, (source_count - lag + 1) % V_TOTAL);
            end
            if ((source_count == LATE_DATA + 2) && (source_pair == 88)) begin
                push_video(held_line, held_from, LINE_WORDS);
                send_line(LATE_DATA + 1, (LATE_DATA + 2) % V_TOTAL);
            end
            while ((job_sent < job_limit) && (job_sent * H_PAIRS < (source_pair + 1) * job_words)) begin
                push_video(job_line, job_sent, job_sent + 1);
                job_sent++;
            end
            if ((source_count == DISCARD) && (source_pair == 30)) begin
                discard = 1'b1;
            end
            if ((half_line >= 0) && running && (check_line == half_line) && (check_pair == H_BLANK / 2 + 25)) begin
                discard = 1'b1;
                discard_pairs = 30;
                half_line = -1;
            end
            if (discard_pairs > 0) discard_pairs--;
            // released to be seen two pairs before the empty line's pixel 0
            if (holding && running && (check_line == (late_line + V_TOTAL - 1) % V_TOTAL)
                && (check_pair == H_PAIRS - 5)) begin
                // the island's five records and then the next line's record
                if (held_records.size() < 6) begin
                    errors++;
                    $display("%0d: next line record not sent before the empty line's release", now);
                end
                holding = 1'b0;
                late_line = -1;
                while (held_records.size() > 0) push_record(held_records.pop_front());
            end
            if ((source_count == RESET) && (source_pair == 30)) begin
                rst_n = 1'b0;
                cfg_valid = 1'b0;
            end
            if (((source_count == DISCARD) && (source_pair == 60))
                || ((source_count == RESET) && (source_pair == 40)) || (discard && (discard_pairs == 1))) begin
                stale_next = discard;
                discard = 1'b0;
                rst_n = 1'b1;
                pq_head = pq_tail;
                wr_ptr = 11'd0;
                job_limit = 0;
                for (int i = 0; i < LAG; i++) wr_seen[i] = 11'd0;
            end
            if ((source_count == HELD_SHORT + 2 * SPAN) && (source_pair == 0) && !running) begin
                errors++;
                $display("%0d: no output a frame after the long blanking", now);
            end
            if ((source_count == CONFIG_LOST) && (source_pair == 50)) begin
                cfg_valid = 1'b0;
            end
            if (((source_count == RESET) || (source_count == CONFIG_LOST)) && (source_pair == 60)) begin
                cfg_valid = 1'b1;
            end
            video_en = (source_count != VIDEO_OFF) && (source_count != VIDEO_OFF + 1);
            island_en = (source_count < NO_ISLANDS) || (source_count >= NO_ISLANDS + SPAN);
            source_pair++;
            if (source_pair == H_PAIRS) begin
                source_pair = 0;
                source_count++;
            end
        end
    end

    // staged island as seen on the write port
    logic [23:0] staged_header;
    logic [55:0] staged_sub [4];

    // reference raster, started where the design starts
    int  islands_sent = 0;
    int  pairs_checked = 0;
    int  lines_started = 0;
    logic        want_valid = 1'b0;
    logic [2:0]  want_kind;
    logic        want_hsync;
    logic        want_vsync;
    logic [47:0] want_data;
    logic        want_load;
    logic        want_check_data;
    logic        was_running = 1'b0;
    logic        islands_on = 1'b1;
    logic        want_frame = 1'b0;

    int empty_tested = 0;

    // the next line's record is in the queue and can be seen
    function automatic logic next_record_seen(input int line);
        for (logic [7:0] i = pq_head; i != pq_tail; i++) begin
            if ((pq[i][63:62] == 2'b00) && (int'(pq[i][11:0]) == (line + 1) % V_TOTAL)) begin
                return pq_time[i] + LAG <= now;
            end
        end
        return 1'b0;
    endfunction

    int starts = 0;
    int underruns = 0;
    int realigns = 0;
    int skips = 0;
    int lates = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            underruns += int'(underrun);
            realigns += int'(realign);
            skips += int'(skipped);
            lates += int'(late_island);
        end

        if (want_valid) begin
            if ((sym_kind != want_kind) || (sym_hsync != want_hsync) || (sym_vsync != want_vsync)
                || (isl_load != want_load)
                || (want_check_data && (want_kind == KIND_VIDEO) && (sym_data != want_data))) begin
                errors++;
                if (errors < 20) begin
                    $display("%0d: line %0d pair %0d: kind %0d hs %b vs %b load %b data %h, want %0d %b %b %b %h",
                             now, check_line, check_pair - 1, sym_kind, sym_hsync, sym_vsync, isl_load, sym_data,
                             want_kind, want_hsync, want_vsync, want_load, want_data);
                end
            end
            if (want_check_data && (want_kind == KIND_VIDEO)) pairs_checked++;
        end

        // no source byte pair is all zero, so a black video pair is one sent for want of data
        if (rst_n && (underrun != ((sym_kind == KIND_VIDEO) && (sym_data == 48'd0)))) begin
            errors++;
            $display("%0d: underrun %b with kind %0d data %h", now, underrun, sym_kind, sym_data);
        end

        if (isl_header_write) staged_header <= isl_rec[48:25];
        if (isl_sub_write) staged_sub[isl_rec[57:56]] <= isl_rec[55:0];

        if (running && !was_running && rst_n) begin
            starts++;
            check_line = start_line;
            check_pair = 0;
        end
        was_running <= running;

        want_valid <= 1'b1;
        want_frame <= running && rst_n && (check_line == 0) && (check_pair == 0);
        want_kind = KIND_CTRL;
        want_hsync = 1'b0;
        want_vsync = 1'b0;
        want_data = 48'd0;
        want_load = 1'b0;
        want_check_data = 1'b1;
        if (running && rst_n) begin
            logic active;
            int   pair;
            active = check_line >= V_BLANK;
            // islands follow island_en as it was at pixel 0
            if (check_pair == 0) begin
                lines_started++;
                islands_on = island_en;
            end
            // an empty line is only a test when its island records still stand ahead of the next line's record
            if ((check_pair == 1) && (empty_pending.size() > 0) && (check_line == empty_pending[0])) begin
                void'(empty_pending.pop_front());
                if (pq_rd_valid && (pq_rd_data[63:62] != 2'b00) && next_record_seen(check_line)) begin
                    empty_tested++;
                end else begin
                    errors++;
                    $display("%0d: line %0d: no island record ahead of the next line's record", now, check_line);
                end
            end
            if (sample != (active && (check_pair == 0))) begin
                errors++;
                $display("%0d: line %0d pair %0d: fill sample %b", now, check_line, check_pair, sample);
            end
            want_hsync = !(((check_pair >= H_FRONT / 2) && (check_pair < (H_FRONT + H_SYNC) / 2))
                           ^ plan[check_line].hsync_pol);
            want_vsync = !(((check_line >= V_FRONT) && (check_line < V_FRONT + V_SYNC)) ^ plan[check_line].vsync_pol);
            if (active && (check_pair >= H_BLANK / 2)) begin
                want_kind = KIND_VIDEO;
                pair = check_pair - H_BLANK / 2;
                if ((pair < plan[check_line].black_pairs) || (pair >= plan[check_line].black_from)) begin
                    want_data = 48'd0;
                end else begin
                    for (int b = 0; b < 6; b++) want_data[8*b +: 8] = video_byte(check_line, 6 * pair + b);
                end
                want_check_data = pair < plan[check_line].checked_pairs;
            end else if (active && (check_pair == H_BLANK / 2 - 1)) begin
                want_kind = KIND_VGUARD;
            end else if (active && (check_pair >= H_BLANK / 2 - 5)) begin
                want_kind = KIND_VPRE;
            end
            for (int i = 0; i < plan[check_line].islands; i++) begin
                int index;
                index = check_pair - plan[check_line].position[i] / 2;
                if (islands_on && plan[check_line].send[i] && (index >= 0) && (index < 22)) begin
                    want_kind = (index < 4) ? KIND_IPRE : ((index == 4) || (index == 21)) ? KIND_IGUARD : KIND_IDATA;
                    want_load = index == 0;
                    if (index == 0) begin
                        islands_sent++;
                        if (staged_header != plan[check_line].header[i]) begin
                            errors++;
                            $display("line %0d island %0d: header %h staged, want %h", check_line, i, staged_header,
                                     plan[check_line].header[i]);
                        end
                    end
                    if (index == 1) begin
                        for (int k = 0; k < 4; k++) begin
                            if (staged_sub[k] != plan[check_line].sub[i][k]) begin
                                errors++;
                                $display("line %0d island %0d: subpacket %0d differs", check_line, i, k);
                            end
                        end
                    end
                end
            end
            check_pair++;
            if (check_pair == H_PAIRS) begin
                check_pair = 0;
                check_line = (check_line + 1) % V_TOTAL;
            end
        end else if (sample && rst_n) begin
            errors++;
            $display("%0d: fill sample in Wait", now);
        end
    end

    // tmds_data carries the symbol of three cycles before, scrambled and encoded
    typedef struct {
        logic [2:0]  kind;
        logic        hsync;
        logic        vsync;
        logic [47:0] data;
        logic        frame;
        logic        scramble;
    } symbol_t;

    typedef struct {
        int          load_time;
        logic [23:0] header;
        logic [55:0] sub [4];
    } island_t;

    symbol_t     history [3];
    logic        in_reset = 1'b0;
    logic        in_reset_done = 1'b0;
    island_t     loaded [$];
    logic [15:0] key_state [3];
    int          packet_chars = 0;
    logic [31:0] packet_header;
    logic [63:0] packet_sub [4];
    int          pixels_decoded = 0;
    int          packets_decoded = 0;
    int          packets_cut = 0;
    int          out_cycles = 0;

    always @(posedge clk) begin
        symbol_t past;
        logic    checking;
        past = history[2];
        checking = out_cycles > 8;
        out_cycles++;
        // in reset the output is the control character for C1 = C0 = 0, and the checks start over
        if (!rst_n && in_reset) begin
            if (tmds_data !== {6{CONTROL[0]}}) begin
                errors++;
                $display("%0d: tmds_data %h in reset", now, tmds_data);
            end
            checking = 1'b0;
        end
        in_reset <= !rst_n;
        if (in_reset && rst_n) in_reset_done = 1'b1;
        if (isl_load && in_reset_done) begin
            island_t island;
            island.load_time = now;
            island.header = staged_header;
            island.sub = staged_sub;
            loaded.push_back(island);
        end
        for (int k = 0; k < 2; k++) begin
            for (int c = 0; c < 3; c++) begin
                logic [9:0] q;
                logic [7:0] key;
                logic [9:0] want;
                q = tmds_data[20*c + 10*k +: 10];
                for (int i = 0; i < 8; i++) begin
                    key[i] = key_state[c][15];
                    if ((past.kind == KIND_VIDEO) || (past.kind == KIND_IDATA)) begin
                        key_state[c] = lfsr_step(key_state[c]);
                    end
                end
                if (!past.scramble) key = 8'd0;
                want = (c == 0) ? CONTROL[{past.vsync, past.hsync}] : CONTROL[0];
                case (past.kind)
                    KIND_VPRE, KIND_IPRE: if (c != 0) want = CONTROL[{1'b0, (c == 1) || (past.kind == KIND_IPRE)}];
                    KIND_VGUARD: want = (c == 1) ? 10'b0100110011 : 10'b1011001100;
                    KIND_IGUARD: want = (c == 0) ? TERC4[{2'b11, past.vsync, past.hsync}] : 10'b0100110011;
                    default: ;
                endcase
                if (checking && (past.kind == KIND_VIDEO)) begin
                    if ((dvi_decode(q) ^ key) != past.data[24*k + 8*c +: 8]) begin
                        errors++;
                        $display("%0d: channel %0d pixel %0d decodes to %h, sent %h", now, c, k,
                                 dvi_decode(q) ^ key, past.data[24*k + 8*c +: 8]);
                    end
                    pixels_decoded++;
                end else if (checking && (past.kind == KIND_IDATA)) begin
                    logic [3:0] nibble;
                    nibble = 4'(terc4_decode(q)) ^ key[3:0];
                    if (terc4_decode(q) < 0) errors++;
                    // data comes eight cycles after the load, and islands loaded before that were cut short
                    if ((c == 0) && (k == 0) && (packet_chars == 0)) begin
                        while ((loaded.size() > 0) && (loaded[0].load_time + 8 < now)) begin
                            void'(loaded.pop_front());
                            packets_cut++;
                        end
                    end
                    if (c == 0) begin
                        if ((nibble[1:0] != {past.vsync, past.hsync}) || (nibble[3] != (packet_chars != 0))) errors++;
                        packet_header[packet_chars] = nibble[2];
                    end else begin
                        for (int n = 0; n < 4; n++) packet_sub[n][2*packet_chars + c - 1] = nibble[n];
                    end
                end else if (checking && (q != want)) begin
                    errors++;
                    $display("%0d: channel %0d kind %0d sends %b, want %b", now, c, past.kind, q, want);
                end
            end
            if (past.kind == KIND_IDATA) packet_chars++;
        end
        // an island cut short by a return to Wait
        if ((packet_chars != 0) && (past.kind != KIND_IDATA)) begin
            packet_chars = 0;
            packets_cut++;
            if (loaded.size() > 0) void'(loaded.pop_front());
        end
        if (packet_chars == 32) begin
            packet_chars = 0;
            packets_decoded++;
            if ((loaded.size() == 0)
                || (packet_header != {bch_parity({32'd0, loaded[0].header}, 24), loaded[0].header})) begin
                errors++;
                $display("%0d: island header %h does not match", now, packet_header);
            end
            for (int n = 0; n < 4; n++) begin
                if ((loaded.size() == 0)
                    || (packet_sub[n] != {bch_parity(loaded[0].sub[n], 56), loaded[0].sub[n]})) begin
                    errors++;
                    $display("%0d: island subpacket %0d %h does not match", now, n, packet_sub[n]);
                end
            end
            if (loaded.size() > 0) void'(loaded.pop_front());
        end
        if (past.frame || !rst_n) begin
            for (int c = 0; c < 3; c++) key_state[c] = 16'hFFFF - 16'(c);
        end
        history[2] = history[1];
        history[1] = history[0];
        history[0] = '{sym_kind, sym_hsync, sym_vsync, sym_data, want_frame, sym_scramble};
        if (in_reset_done && (sym_frame != want_frame)) begin
            errors++;
            $display("%0d: frame start %b, want %b", now, sym_frame, want_frame);
        end
        if (!rst_n) begin
            for (int i = 0; i < 3; i++) history[i] = '{KIND_CTRL, 1'b0, 1'b0, 48'd0, 1'b0, 1'b0};
            packet_chars = 0;
            packets_cut += loaded.size();
            loaded.delete();
        end
    end

    initial begin
        for (int c = 0; c < 3; c++) key_state[c] = 16'hFFFF - 16'(c);
        for (int i = 0; i < 3; i++) history[i] = '{KIND_CTRL, 1'b0, 1'b0, 48'd0, 1'b0, 1'b0};
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // no start before the configuration and the PHY
        repeat (3 * H_PAIRS) @(negedge clk);
        if (running) errors++;
        cfg_valid = 1'b1;
        repeat (2 * H_PAIRS) @(negedge clk);
        if (running) errors++;
        tmds_ready = 1'b1;

        wait (source_count == (SCENARIOS ? EMPTY_LATE + 2 * SPAN : 2 * V_TOTAL + V_BLANK + 2));
        $display("lines %0d, video pairs checked %0d, islands %0d", lines_started, pairs_checked, islands_sent);
        $display("starts %0d, underrun %0d, realign %0d, skipped %0d, late %0d", starts, underruns, realigns, skips,
                 lates);
        $display("tmds_data: %0d pixel characters and %0d islands decoded, %0d cut short", pixels_decoded,
                 packets_decoded, packets_cut);
        $display("records dropped on a full queue %0d, running at the end %b, empty lines tested %0d", records_dropped,
                 running, empty_tested);
        if (SCENARIOS) begin
            if ((realigns != 3) || (lates != 26) || (starts != 9) || !running || (records_dropped == 0)
                || (empty_tested != 2)
                || (skips < 1) || (underruns < 3)
                || (islands_sent < 100) || (pairs_checked < 1000)) begin
                errors++;
            end
        end else if ((realigns != 0) || (lates != 0) || (starts != 1) || (skips != 0) || (underruns != 0)
                     || (pairs_checked < 2 * V_ACTIVE * H_ACTIVE / 2)) begin
            errors++;
        end
        if (packets_decoded + packets_cut + loaded.size() != islands_sent) errors++;
        if (errors == 0) begin
            $display("PASS pix_timing_tb");
        end else begin
            $display("FAIL pix_timing_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
