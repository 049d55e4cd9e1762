module pll_steering_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        sample = 1'b0;
    logic [10:0] fill_words = 11'd0;
    logic        steer_en = 1'b1;
    logic        pll_lock_sync = 1'b0;
    logic [23:0] nominal_word = 24'h4A4000;
    logic [12:0] set_point = 13'd4096;
    logic [3:0]  p_shift = 4'd4;
    logic [3:0]  i_shift = 4'd10;
    logic [23:0] pll_freq_word;
    logic        pll_freq_load;
    logic [12:0] fill_bytes;

    pll_steering u_steer (
        .clk(clk), .rst_n(rst_n), .arst_n(rst_n),
        .sample(sample), .fill_words(fill_words),
        .steer_en(steer_en), .pll_lock_sync(pll_lock_sync),
        .nominal_word(nominal_word), .set_point(set_point), .p_shift(p_shift), .i_shift(i_shift),
        .pll_freq_word(pll_freq_word), .pll_freq_load(pll_freq_load), .fill_bytes(fill_bytes)
    );

    // inputs change on the falling edge
    always #5 clk = !clk;

    int errors = 0;
    longint integral = 0;
    int loads = 0;

    always @(posedge clk) begin
        if (pll_freq_load) loads++;
    end

    function automatic longint reference(input int fill);
        longint error;
        longint word;
        error = longint'(fill) - longint'(set_point);
        integral = integral + error;
        if (integral > 64'sd8388607) integral = 64'sd8388607;
        if (integral < -64'sd8388608) integral = -64'sd8388608;
        word = longint'(nominal_word) + (error <<< p_shift) + (integral >>> i_shift);
        if (word < 64'sh480000) word = 64'sh480000;
        if (word > 64'sh4B0000) word = 64'sh4B0000;
        return word;
    endfunction

    // one sample, then the load that follows it
    task automatic take(input int words, output logic [23:0] word, output int loaded);
        int loads_before;
        loads_before = loads;
        fill_words = 11'(words);
        sample = 1'b1;
        @(negedge clk);
        sample = 1'b0;
        repeat (5) @(negedge clk);
        word = pll_freq_word;
        loaded = loads - loads_before;
    endtask

    task automatic expect_update(input int words);
        logic [23:0] word;
        int loaded;
        longint want;
        int fill;
        fill = (words >= 1024) ? 8191 : 8 * words;
        want = reference(fill);
        take(words, word, loaded);
        if ((longint'(word) != want) || (loaded != 1) || (int'(fill_bytes) != fill)) begin
            errors++;
            $display("fill %0d p %0d i %0d: word %h loads %0d, want %h", fill, p_shift, i_shift, word, loaded, want);
        end
    endtask

    // fill model of 4K60 lines, 11,520 bytes a line, starting at the first active line at the set point
    task automatic settle(input real source_ppm, output int lines, output int peak, output int final_fill);
        real fill;
        real source_word;
        real offset;
        int stable;
        logic [23:0] word;
        int loaded;
        source_word = 4866048.0 * (1.0 + source_ppm * 1.0e-6);
        offset = source_word - 4866048.0;
        fill = 4096.0;
        peak = 0;
        lines = -1;
        stable = 0;
        for (int line = 90; line < 90 + 3 * 2250; line++) begin
            if (line % 2250 >= 90) begin
                take(int'(fill) / 8, word, loaded);
                if ((real'(word) - source_word) * (real'(word) - source_word) < 0.01 * offset * offset) begin
                    stable++;
                end else begin
                    stable = 0;
                    lines = -1;
                end
                if ((stable == 1) && (lines < 0)) lines = line - 90;
            end else begin
                word = pll_freq_word;
            end
            fill = fill + 11520.0 * (source_word / real'(word) - 1.0);
            if ($rtoi(fill - 4096.0) > peak) peak = $rtoi(fill - 4096.0);
            if ($rtoi(4096.0 - fill) > peak) peak = $rtoi(4096.0 - fill);
        end
        final_fill = $rtoi(fill);
    endtask

    initial begin
        logic [23:0] word;
        int loaded;
        int lines;
        int peak;
        int final_fill;

        repeat (3) @(negedge clk);
        if ((pll_freq_word != 24'h4A4000) || pll_freq_load) errors++;
        rst_n = 1'b1;

        // held at nominal until lock
        take(100, word, loaded);
        if ((word != 24'h4A4000) || (loaded != 0) || (fill_bytes != 13'd800)) errors++;
        nominal_word = 24'h4A5000;
        @(negedge clk);
        @(negedge clk);
        if ((pll_freq_word != 24'h4A5000) || (loads != 1)) errors++;

        // steering, with the clamps and the integral limit reached
        pll_lock_sync = 1'b1;
        for (int n = 0; n < 3000; n++) begin
            if (n % 500 == 0) begin
                p_shift = 4'($urandom);
                i_shift = 4'($urandom);
                set_point = 13'($urandom);
            end
            expect_update((n % 1000 < 400) ? 1024 : $urandom_range(0, 1024));
        end

        // steering off: back to nominal with one load, integral cleared
        steer_en = 1'b0;
        integral = 0;
        repeat (2) @(negedge clk);
        if (pll_freq_word != nominal_word) errors++;
        take(700, word, loaded);
        if ((word != nominal_word) || (loaded != 0)) errors++;
        steer_en = 1'b1;
        expect_update(300);

        // settling at the default gains
        nominal_word = 24'h4A4000;
        set_point = 13'd4096;
        p_shift = 4'd4;
        i_shift = 4'd10;
        for (int sign = 0; sign < 2; sign++) begin
            steer_en = 1'b0;
            @(negedge clk);
            steer_en = 1'b1;
            settle(sign ? -5000.0 : 5000.0, lines, peak, final_fill);
            $display("source %s0.5%%: word within 10%% of the offset after %0d active lines", sign ? "-" : "+",
                     lines);
            $display("  largest fill error %0d bytes, fill %0d after three frames", peak, final_fill);
            if ((lines < 0) || (lines > 100) || (peak > 2048)) errors++;
        end

        if (errors == 0) begin
            $display("PASS pll_steering_tb");
        end else begin
            $display("FAIL pll_steering_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
