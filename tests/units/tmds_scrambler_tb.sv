module tmds_scrambler_tb;

    import tmds_model::*;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [2:0]  in_kind = KIND_CTRL;
    logic        in_hsync = 1'b0;
    logic        in_vsync = 1'b0;
    logic [47:0] in_data = 48'd0;
    logic        in_frame = 1'b0;
    logic        in_scramble = 1'b0;
    logic [2:0]  out_kind;
    logic        out_hsync;
    logic        out_vsync;
    logic [47:0] out_data;

    tmds_scrambler u_scr (
        .clk(clk), .rst_n(rst_n),
        .in_kind(in_kind), .in_hsync(in_hsync), .in_vsync(in_vsync), .in_data(in_data),
        .in_frame(in_frame), .in_scramble(in_scramble),
        .out_kind(out_kind), .out_hsync(out_hsync), .out_vsync(out_vsync), .out_data(out_data)
    );

    // inputs change on the falling edge
    always #5 clk = !clk;

    localparam logic [2:0] UNSCRAMBLED [5] = '{KIND_CTRL, KIND_VPRE, KIND_VGUARD, KIND_IPRE, KIND_IGUARD};

    int errors = 0;
    int scrambled = 0;
    logic [15:0] model [3];

    logic [47:0] want;

    // called on a falling edge, returns on the next one
    task automatic cycle(input logic [2:0] kind, input logic frame, input logic enable);
        in_kind = kind;
        in_frame = frame;
        in_scramble = enable;
        in_hsync = 1'($urandom);
        in_vsync = 1'($urandom);
        in_data = {16'($urandom), 32'($urandom)};
        if (kind == KIND_IDATA) in_data = in_data & {6{8'h0F}};
        want = in_data;
        if (frame) begin
            for (int c = 0; c < 3; c++) model[c] = 16'hFFFF - 16'(c);
        end else if ((kind == KIND_VIDEO) || (kind == KIND_IDATA)) begin
            for (int c = 0; c < 3; c++) begin
                for (int k = 0; k < 2; k++) begin
                    for (int i = 0; i < 8; i++) begin
                        if (enable && ((kind == KIND_VIDEO) || (i < 4))) begin
                            want[24*k + 8*c + i] = want[24*k + 8*c + i] ^ model[c][15];
                        end
                        model[c] = lfsr_step(model[c]);
                    end
                end
            end
        end
        @(negedge clk);
        if ((out_data != want) || (out_kind != kind) || (out_hsync != in_hsync) || (out_vsync != in_vsync)) begin
            errors++;
            $display("kind %0d frame %0d: %h, want %h", kind, frame, out_data, want);
        end
        if (out_data != in_data) scrambled++;
    endtask

    initial begin
        for (int c = 0; c < 3; c++) model[c] = 16'hFFFF - 16'(c);
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        for (int n = 0; n < 4000; n++) begin
            int pick;
            pick = $urandom_range(0, 99);
            if (pick < 2) begin
                cycle(KIND_CTRL, 1'b1, 1'b1);
            end else if (pick < 60) begin
                cycle(KIND_VIDEO, 1'b0, n > 200);
            end else if (pick < 80) begin
                cycle(KIND_IDATA, 1'b0, 1'b1);
            end else begin
                cycle(UNSCRAMBLED[pick % 5], 1'b0, 1'b1);
            end
        end
        $display("%0d scrambled cycles", scrambled);
        if ((errors == 0) && (scrambled > 1000)) begin
            $display("PASS tmds_scrambler_tb");
        end else begin
            $display("FAIL tmds_scrambler_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
