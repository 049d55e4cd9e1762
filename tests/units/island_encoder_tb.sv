module island_encoder_tb;

    import tmds_model::*;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [2:0]  in_kind = KIND_CTRL;
    logic        in_hsync = 1'b0;
    logic        in_vsync = 1'b0;
    logic [47:0] in_data = 48'd0;
    logic        in_load = 1'b0;
    logic        header_write = 1'b0;
    logic        sub_write = 1'b0;
    logic [57:0] rec_data = 58'd0;
    logic [2:0]  out_kind;
    logic        out_hsync;
    logic        out_vsync;
    logic [47:0] out_data;
    logic        out_frame;
    logic        out_scramble;

    island_encoder u_island (
        .clk(clk), .rst_n(rst_n),
        .in_kind(in_kind), .in_hsync(in_hsync), .in_vsync(in_vsync), .in_data(in_data),
        .in_frame(1'b0), .in_scramble(1'b0), .in_load(in_load),
        .header_write(header_write), .sub_write(sub_write), .rec_data(rec_data),
        .out_kind(out_kind), .out_hsync(out_hsync), .out_vsync(out_vsync), .out_data(out_data),
        .out_frame(out_frame), .out_scramble(out_scramble)
    );

    // inputs change on the falling edge
    always #5 clk = !clk;

    int errors = 0;

    logic [23:0] header_next;
    logic [55:0] sub_next [4];
    logic [23:0] header_sent;
    logic [55:0] sub_sent [4];

    task automatic stage_random();
        int order [4];
        header_next = 24'($urandom);
        for (int k = 0; k < 4; k++) begin
            sub_next[k] = {24'($urandom), 32'($urandom)};
            order[k] = k;
        end
        order.shuffle();
        @(negedge clk);
        header_write <= 1'b1;
        rec_data <= {9'd0, header_next, 25'($urandom)};
        for (int n = 0; n < 4; n++) begin
            @(negedge clk);
            header_write <= 1'b0;
            sub_write <= 1'b1;
            rec_data <= {2'(order[n]), sub_next[order[n]]};
        end
        @(negedge clk);
        sub_write <= 1'b0;
    endtask

    logic [31:0] ch0_bits;
    logic [63:0] sub_bits [4];
    int          chars;

    always @(posedge clk) begin
        if (out_kind == KIND_IDATA) begin
            for (int k = 0; k < 2; k++) begin
                logic [3:0] c0;
                logic [3:0] c1;
                logic [3:0] c2;
                c0 = out_data[24*k +: 4];
                c1 = out_data[24*k + 8 +: 4];
                c2 = out_data[24*k + 16 +: 4];
                if ((c0[1:0] != {out_vsync, out_hsync}) || (c0[3] != (chars != 0))) begin
                    errors++;
                    $display("character %0d: channel 0 nibble %b", chars, c0);
                end
                ch0_bits[chars] = c0[2];
                for (int s = 0; s < 4; s++) begin
                    sub_bits[s][2*chars] = c1[s];
                    sub_bits[s][2*chars + 1] = c2[s];
                end
                chars++;
            end
        end
    end

    task automatic send_island(input bit overlap);
        in_load <= 1'b1;
        in_kind <= KIND_IPRE;
        in_hsync <= 1'($urandom);
        in_vsync <= 1'($urandom);
        @(negedge clk);
        in_load <= 1'b0;
        header_sent = header_next;
        sub_sent = sub_next;
        repeat (3) @(negedge clk);
        in_kind <= KIND_IGUARD;
        @(negedge clk);
        in_kind <= KIND_IDATA;
        chars = 0;
        // the next island may be staged while this one is sent
        if (overlap) begin
            stage_random();
            repeat (10) @(negedge clk);
        end else begin
            repeat (16) @(negedge clk);
        end
        in_kind <= KIND_IGUARD;
        @(negedge clk);
        in_kind <= KIND_CTRL;
        @(negedge clk);
        if (chars != 32) begin
            errors++;
            $display("%0d island characters", chars);
        end
        if (ch0_bits != {bch_parity({32'd0, header_sent}, 24), header_sent}) begin
            errors++;
            $display("header %h: sent %h, want parity %h", header_sent, ch0_bits,
                     bch_parity({32'd0, header_sent}, 24));
        end
        for (int s = 0; s < 4; s++) begin
            if (sub_bits[s] != {bch_parity(sub_sent[s], 56), sub_sent[s]}) begin
                errors++;
                $display("subpacket %0d %h: sent %h", s, sub_sent[s], sub_bits[s]);
            end
        end
    endtask

    initial begin
        repeat (2) @(negedge clk);
        rst_n <= 1'b1;
        // a packet of zeros has zero parity
        if (bch_parity(56'd0, 56) != 8'd0) errors++;
        stage_random();
        for (int n = 0; n < 200; n++) begin
            send_island(n % 2 == 0);
            if (n % 2 == 1) begin
                stage_random();
            end
        end
        // video passes untouched
        in_kind <= KIND_VIDEO;
        in_data <= 48'h123456789ABC;
        @(negedge clk);
        @(negedge clk);
        if (out_data != 48'h123456789ABC || out_kind != KIND_VIDEO) errors++;
        if (errors == 0) begin
            $display("PASS island_encoder_tb");
        end else begin
            $display("FAIL island_encoder_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
