module pix_timing (
    input  logic        clk,
    input  logic        rst_n,

    // horizontal values are even, so bit 0 is not read
    // verilator lint_off UNUSEDSIGNAL
    input  logic [12:0] h_active,
    input  logic [11:0] h_front,
    input  logic [11:0] h_sync,
    input  logic [11:0] h_back,
    // verilator lint_on UNUSEDSIGNAL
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

    output logic        lb_rd_req,
    output logic        lb_rd_skip,
    input  logic [10:0] lb_rd_addr,
    input  logic [10:0] lb_rd_avail,
    input  logic [63:0] lb_rd_data,
    input  logic        lb_rd_data_valid,
    input  logic        lb_discard,

    input  logic        pq_rd_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [63:0] pq_rd_data,
    // verilator lint_on UNUSEDSIGNAL
    output logic        pq_rd_pop,
    input  logic        pq_full,
    input  logic        pq_discard,

    output logic [2:0]  sym_kind,
    output logic        sym_hsync,
    output logic        sym_vsync,
    output logic [47:0] sym_data,
    output logic        sym_frame,
    output logic        sym_scramble,
    output logic        isl_load,
    output logic        isl_header_write,
    output logic        isl_sub_write,
    output logic [57:0] isl_rec,

    output logic        sample,
    output logic        running,
    output logic        muted,
    output logic        underrun,
    output logic        realign,
    output logic        skipped,
    output logic        late_island
);

    localparam logic [2:0] KIND_CTRL   = 3'd0;
    localparam logic [2:0] KIND_VPRE   = 3'd1;
    localparam logic [2:0] KIND_VGUARD = 3'd2;
    localparam logic [2:0] KIND_VIDEO  = 3'd3;
    localparam logic [2:0] KIND_IPRE   = 3'd4;
    localparam logic [2:0] KIND_IGUARD = 3'd5;
    localparam logic [2:0] KIND_IDATA  = 3'd6;

    logic enable;

    assign enable = rst_n && !lb_discard && !pq_discard;

    // timing derived from the configuration, horizontal values in pixel pairs
    logic [11:0] cfg_hsync_end;
    logic [12:0] cfg_active_begin;
    logic [13:0] cfg_line_last;
    logic [12:0] cfg_vsync_end;
    logic [13:0] cfg_vactive_begin;
    logic [13:0] cfg_frame_last;
    logic [14:0] cfg_line_bytes;
    logic [11:0] cfg_line_words;

    assign cfg_hsync_end = {1'b0, h_front[11:1]} + {1'b0, h_sync[11:1]};
    assign cfg_active_begin = {1'b0, cfg_hsync_end} + {2'b00, h_back[11:1]};
    assign cfg_line_last = {1'b0, cfg_active_begin} + {2'b00, h_active[12:1]} - 14'd1;
    assign cfg_vsync_end = {1'b0, v_front} + {1'b0, v_sync};
    assign cfg_vactive_begin = {1'b0, cfg_vsync_end} + {2'b00, v_back};
    assign cfg_frame_last = cfg_vactive_begin + {2'b00, v_active} - 14'd1;
    assign cfg_line_bytes = {1'b0, h_active, 1'b0} + {2'b00, h_active};
    assign cfg_line_words = 12'((cfg_line_bytes + 15'd7) >> 3);

    // active copy, loaded at pixel 0 of the raster and continuously in Wait
    logic [10:0] hsync_begin;
    logic [11:0] hsync_end;
    logic [12:0] active_begin;
    logic [13:0] line_last;
    logic [11:0] vsync_begin;
    logic [12:0] vsync_end;
    logic [13:0] vactive_begin;
    logic [13:0] frame_last;
    logic [11:0] line_words;
    logic        island_on;
    logic        scramble_on;
    logic        mute_on;

    // raster
    logic [13:0] hp;
    logic [11:0] line;
    logic        hsync_pol;
    logic        vsync_pol;
    logic        record_due;

    logic line_end;
    logic line_active;
    logic line_vsync;
    logic pair_hsync;

    assign line_end = hp == line_last;
    assign line_active = {2'b00, line} >= vactive_begin;
    assign line_vsync = (line >= vsync_begin) && ({1'b0, line} < vsync_end);
    assign pair_hsync = (hp >= {3'b000, hsync_begin}) && (hp < {2'b00, hsync_end});

    // queue head
    logic [1:0]  head_kind;
    logic        head_is_line;
    logic        head_is_position;
    logic        head_is_sub;
    logic [11:0] head_line;
    logic [11:0] head_position;
    logic [10:0] head_first;

    assign head_kind = pq_rd_data[63:62];
    assign head_is_line = pq_rd_valid && (head_kind == 2'b00);
    assign head_is_position = pq_rd_valid && (head_kind == 2'b01);
    assign head_is_sub = pq_rd_valid && (head_kind == 2'b10);
    assign head_line = pq_rd_data[11:0];
    assign head_position = pq_rd_data[24:13];
    assign head_first = pq_rd_data[50:40];

    // the next line record is taken ahead into this register, so that the islands behind it can be staged
    // before its pixel 0
    logic        pend_valid;
    logic [11:0] pend_line;
    logic [10:0] pend_first;
    logic        pend_hsync_pol;
    logic        pend_vsync_pol;

    logic [10:0] distance;
    logic        words_ready;

    assign distance = (pend_valid ? pend_first : head_first) - lb_rd_addr;
    assign words_ready = lb_rd_avail != 11'd0;

    // wait: find an active line record, step the read pointer to its first word, wait for the start
    // conditions, stage the record's first island, then start at its pixel 0
    logic wait_candidate;
    logic wait_pop;
    logic wait_skip;
    logic arm;
    logic armed;

    assign wait_candidate = !running && !pend_valid && head_is_line && pq_rd_data[13];
    // A held record is given up when the queue is full. The parser then drops every line record and
    // writes no video, so the fill would stop short of the set point and the queue would never drain.
    assign wait_pop = !running && !pend_valid && pq_rd_valid && (!wait_candidate || distance[10] || pq_full);
    assign wait_skip = wait_candidate && (distance != 11'd0) && !distance[10] && words_ready;
    assign arm = enable && wait_candidate && (distance == 11'd0) && cfg_valid && video_en && tmds_ready
                 && words_ready && ({lb_rd_avail, 3'b000} >= {1'b0, set_point});
    assign armed = !running && pend_valid;

    // run: the line record is due at pixel 0, island records still ahead of it are late
    logic due_take;
    logic due_fail;
    logic due_discard;
    logic pretake;

    assign due_take = record_due && (pend_valid ? (pend_line == line) : (head_is_line && (head_line == line)));
    assign due_fail = record_due && (pend_valid ? (pend_line != line)
                                                : (!pq_rd_valid || (head_is_line && (head_line != line))));
    assign due_discard = record_due && !pend_valid && pq_rd_valid && !head_is_line;
    assign pretake = running && !record_due && !pend_valid && head_is_line;

    logic leave;

    assign leave = running && (!enable || !cfg_valid || due_fail || (line_end && !video_en));

    // island staging: 0 empty, 1 to 4 position and subpackets taken, 5 complete
    logic [2:0]  stage_count;
    logic [11:0] stage_position;
    logic        stage_next;
    logic        island_busy;
    logic [4:0]  island_cycle;

    logic fetch_allowed;
    logic collecting;
    logic fetch_position;
    logic fetch_sub;
    logic fetch_stray;
    logic go;

    // A position record that reaches the head in a line's last cycle, with no
    // record of the next line held, is left to pixel 0 of the next line, where
    // it is discarded as late. Fetched here, it would be taken for an island
    // of the next line once the raster wraps.
    assign fetch_allowed = pend_valid || (running && !record_due && !line_end);
    assign collecting = (stage_count != 3'd0) && (stage_count != 3'd5);
    assign fetch_position = fetch_allowed && head_is_position && (stage_count == 3'd0);
    assign fetch_sub = fetch_allowed && head_is_sub && collecting;
    assign fetch_stray = fetch_allowed && pq_rd_valid && !head_is_line && !head_is_position && !fetch_sub
                         && (stage_count != 3'd5);
    assign go = enable && armed && !fetch_position && !fetch_sub;

    logic position_reached;
    logic position_passed;
    logic position_allowed;
    logic island_start;
    logic stage_drop;

    assign position_reached = hp == {2'b00, stage_position};
    assign position_passed = hp > {2'b00, stage_position};
    assign position_allowed = line_active ? ({1'b0, stage_position} + 13'd28 <= active_begin)
                                          : ({2'b00, stage_position} + 14'd23 <= line_last);
    assign island_start = running && (!record_due || due_take) && (stage_count == 3'd5) && !stage_next
                          && position_reached && island_on && !island_busy && position_allowed;
    // an island past the last allowed position is dropped as soon as it is staged, so that it does not hold up the next
    assign stage_drop = running && (stage_count != 3'd0) && !stage_next && (position_passed || !position_allowed);

    logic [4:0] island_index;

    assign island_index = island_start ? 5'd0 : island_cycle;

    // symbol of this cycle
    logic [2:0] kind;
    logic       video_pair;

    always_comb begin
        kind = KIND_CTRL;
        if (island_start || island_busy) begin
            if (island_index < 5'd4) begin
                kind = KIND_IPRE;
            end else if ((island_index == 5'd4) || (island_index == 5'd21)) begin
                kind = KIND_IGUARD;
            end else begin
                kind = KIND_IDATA;
            end
        end else if (line_active) begin
            if (hp >= {1'b0, active_begin}) begin
                kind = KIND_VIDEO;
            end else if (hp + 14'd1 == {1'b0, active_begin}) begin
                kind = KIND_VGUARD;
            end else if (hp + 14'd5 >= {1'b0, active_begin}) begin
                kind = KIND_VPRE;
            end
        end
    end

    assign video_pair = running && (kind == KIND_VIDEO);

    // line buffer fetch: skip to the line's first word, or stand in black words for a pointer already past it
    logic [10:0] skip_left;
    logic [10:0] phantom_left;
    logic [11:0] words_left;
    logic [1:0]  in_flight;

    logic [63:0] word [3];
    logic [2:0]  phantom;
    logic [1:0]  word_count;
    logic [1:0]  offset;

    logic take_active;
    logic flush;
    logic arrival;
    logic pair_ready;
    logic pair_black;
    logic pop_word;
    logic room;
    logic do_skip;
    logic do_phantom;
    logic do_read;

    assign take_active = due_take && line_active;
    assign flush = !running || line_end || leave;
    assign arrival = lb_rd_data_valid && in_flight[1];

    assign pair_ready = (word_count[1] || ((word_count == 2'd1) && !offset[1]));
    // stand-in words all come before the line's real words, so only the head word needs its flag
    assign pair_black = !pair_ready || phantom[0];
    assign pop_word = video_pair && pair_ready && (offset != 2'd0);

    assign room = {1'b0, word_count} - {2'b00, pop_word} + {2'b00, in_flight[0]} + {2'b00, in_flight[1]}
                  < 3'd3;
    assign do_skip = running && !take_active && (skip_left != 11'd0) && words_ready;
    assign do_phantom = running && !take_active && (skip_left == 11'd0) && (words_left != 12'd0)
                        && (phantom_left != 11'd0) && room;
    // The next line record bounds the reads at its first word from the cycle in which it reaches the queue
    // head. Reads start only with the video preamble, because the records of this line's islands can stand
    // ahead of that record until the last island is sent, and a line without words would read the next line's.
    logic line_bounded;
    logic read_window;

    assign line_bounded = !record_due && (pend_valid ? (lb_rd_addr == pend_first)
                                                     : (head_is_line && (lb_rd_addr == head_first)));
    assign read_window = hp + 14'd5 >= {1'b0, active_begin};
    assign do_read = running && !take_active && (skip_left == 11'd0) && (words_left != 12'd0)
                     && (phantom_left == 11'd0) && room && words_ready && !line_bounded && read_window;

    logic [47:0] pixels;

    always_comb begin
        case (offset)
            2'd0:    pixels = word[0][47:0];
            2'd1:    pixels = word[0][63:16];
            2'd2:    pixels = {word[1][15:0], word[0][63:32]};
            default: pixels = {word[1][31:0], word[0][63:48]};
        endcase
    end

    // port requests
    assign lb_rd_req = enable && do_read;
    assign lb_rd_skip = enable && (running ? do_skip : wait_skip);
    assign pq_rd_pop = enable && (wait_pop || arm || (record_due && !pend_valid && (due_take || due_discard))
                                  || pretake || fetch_position || fetch_sub || fetch_stray);
    assign isl_header_write = enable && fetch_position;
    assign isl_sub_write = enable && fetch_sub;
    assign isl_rec = pq_rd_data[57:0];
    assign sample = enable && running && (hp == 14'd0) && line_active;
    assign muted = mute_on;

    // read rules of the line buffer and the packet queue
    assert property (@(posedge clk) disable iff (!rst_n) !(lb_rd_req && lb_rd_skip));
    assert property (@(posedge clk) disable iff (!rst_n) (lb_rd_req || lb_rd_skip) |-> words_ready);
    assert property (@(posedge clk) disable iff (!rst_n) pq_rd_pop |-> pq_rd_valid);

    // configuration copy
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hsync_begin <= 11'd0;
            hsync_end <= 12'd0;
            active_begin <= 13'd0;
            line_last <= 14'd0;
            vsync_begin <= 12'd0;
            vsync_end <= 13'd0;
            vactive_begin <= 14'd0;
            frame_last <= 14'd0;
            line_words <= 12'd0;
            island_on <= 1'b0;
            scramble_on <= 1'b0;
            mute_on <= 1'b0;
        end else if (!running || line_end) begin
            hsync_begin <= h_front[11:1];
            hsync_end <= cfg_hsync_end;
            active_begin <= cfg_active_begin;
            line_last <= cfg_line_last;
            vsync_begin <= v_front;
            vsync_end <= cfg_vsync_end;
            vactive_begin <= cfg_vactive_begin;
            frame_last <= cfg_frame_last;
            line_words <= cfg_line_words;
            island_on <= island_en;
            scramble_on <= scramble_en;
            mute_on <= mute_en;
        end
    end

    // raster and line records
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            hp <= 14'd0;
            line <= 12'd0;
            hsync_pol <= 1'b0;
            vsync_pol <= 1'b0;
            record_due <= 1'b0;
        end else if (go) begin
            running <= 1'b1;
            hp <= 14'd0;
            line <= pend_line;
            hsync_pol <= pend_hsync_pol;
            vsync_pol <= pend_vsync_pol;
            record_due <= 1'b1;
        end else if (leave) begin
            running <= 1'b0;
            record_due <= 1'b0;
        end else if (running) begin
            // a record taken ahead sets the polarity from its pixel 0, one taken at pixel 0 from the next pixel
            if (line_end && pend_valid) begin
                hsync_pol <= pend_hsync_pol;
                vsync_pol <= pend_vsync_pol;
            end else if (due_take && !pend_valid) begin
                hsync_pol <= pq_rd_data[14];
                vsync_pol <= pq_rd_data[15];
            end
            if (line_end) begin
                hp <= 14'd0;
                line <= ({2'b00, line} >= frame_last) ? 12'd0 : line + 12'd1;
                record_due <= 1'b1;
            end else begin
                hp <= hp + 14'd1;
                if (due_take) begin
                    record_due <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || !enable || leave) begin
            pend_valid <= 1'b0;
        end else if (arm || pretake) begin
            pend_valid <= 1'b1;
        end else if (due_take) begin
            pend_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (arm || pretake) begin
            pend_line <= head_line;
            pend_first <= head_first;
            pend_hsync_pol <= pq_rd_data[14];
            pend_vsync_pol <= pq_rd_data[15];
        end
    end

    // island staging and sequence
    always_ff @(posedge clk) begin
        if (!rst_n || leave || !enable || (!running && !pend_valid)) begin
            stage_count <= 3'd0;
            stage_next <= 1'b0;
            island_busy <= 1'b0;
            island_cycle <= 5'd0;
        end else begin
            if (island_start || stage_drop) begin
                stage_count <= 3'd0;
            end else if (fetch_position || fetch_sub) begin
                stage_count <= stage_count + 3'd1;
            end
            if (fetch_position) begin
                stage_next <= running && !record_due && pend_valid && !line_end;
            end else if (line_end) begin
                stage_next <= 1'b0;
            end
            if (island_start) begin
                island_busy <= 1'b1;
                island_cycle <= 5'd1;
            end else if (island_busy) begin
                island_cycle <= island_cycle + 5'd1;
                if (island_cycle == 5'd21) begin
                    island_busy <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_position) begin
            stage_position <= head_position;
        end
    end

    // fetch counters
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skip_left <= 11'd0;
            phantom_left <= 11'd0;
            words_left <= 12'd0;
            in_flight <= 2'b00;
        end else if (flush) begin
            skip_left <= 11'd0;
            phantom_left <= 11'd0;
            words_left <= 12'd0;
            in_flight <= 2'b00;
        end else begin
            in_flight <= {in_flight[0], lb_rd_req};
            if (take_active) begin
                words_left <= line_words;
                if (distance[10]) begin
                    phantom_left <= -distance;
                end else begin
                    skip_left <= distance;
                end
            end else begin
                if (lb_rd_skip) begin
                    skip_left <= skip_left - 11'd1;
                end
                if (do_phantom) begin
                    phantom_left <= phantom_left - 11'd1;
                end
                if (do_phantom || lb_rd_req) begin
                    words_left <= words_left - 12'd1;
                end
            end
        end
    end

    // word queue, head in entry 0
    logic [1:0] write_slot;
    logic       push;

    assign push = (do_phantom && enable) || arrival;
    assign write_slot = word_count - {1'b0, pop_word};

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            word_count <= 2'd0;
            offset <= 2'd0;
        end else begin
            word_count <= word_count - {1'b0, pop_word} + {1'b0, push};
            if (video_pair && pair_ready) begin
                offset <= offset - 2'd1;
            end
        end
    end

    // entries are read only below word_count, so they need no reset
    always_ff @(posedge clk) begin
        if (pop_word) begin
            word[0] <= word[1];
            word[1] <= word[2];
            phantom[1:0] <= phantom[2:1];
        end
        if (push) begin
            word[write_slot] <= lb_rd_data;
            phantom[write_slot] <= do_phantom;
        end
    end

    // registered symbol stream and events
    always_ff @(posedge clk) begin
        sym_data <= (video_pair && !pair_black && !mute_on) ? pixels : 48'd0;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sym_kind <= KIND_CTRL;
            sym_hsync <= 1'b0;
            sym_vsync <= 1'b0;
            sym_frame <= 1'b0;
            sym_scramble <= 1'b0;
            isl_load <= 1'b0;
            underrun <= 1'b0;
            realign <= 1'b0;
            skipped <= 1'b0;
            late_island <= 1'b0;
        end else begin
            sym_kind <= running ? kind : KIND_CTRL;
            sym_hsync <= running && !(pair_hsync ^ hsync_pol);
            sym_vsync <= running && !(line_vsync ^ vsync_pol);
            sym_frame <= running && (hp == 14'd0) && (line == 12'd0);
            sym_scramble <= scramble_on;
            isl_load <= running && island_start;
            // not gated by enable, because the pair of the cycle in which a peer reset is seen still leaves
            underrun <= video_pair && pair_black;
            realign <= enable && due_fail;
            skipped <= lb_rd_skip;
            late_island <= enable && running && island_on && (stage_drop || (due_discard && head_is_position));
        end
    end

endmodule
