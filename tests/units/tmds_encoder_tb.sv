module tmds_encoder_tb;

    import tmds_model::*;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [2:0]  kind = KIND_CTRL;
    logic        hsync = 1'b0;
    logic        vsync = 1'b0;
    logic [7:0]  data0 [3];
    logic [7:0]  data1 [3];
    logic [19:0] tmds [3];

    tmds_encoder #(.CHANNEL(0)) u_tmds0 (.clk(clk), .rst_n(rst_n), .kind(kind), .hsync(hsync), .vsync(vsync),
                                         .data0(data0[0]), .data1(data1[0]), .tmds(tmds[0]));
    tmds_encoder #(.CHANNEL(1)) u_tmds1 (.clk(clk), .rst_n(rst_n), .kind(kind), .hsync(hsync), .vsync(vsync),
                                         .data0(data0[1]), .data1(data1[1]), .tmds(tmds[1]));
    tmds_encoder #(.CHANNEL(2)) u_tmds2 (.clk(clk), .rst_n(rst_n), .kind(kind), .hsync(hsync), .vsync(vsync),
                                         .data0(data0[2]), .data1(data1[2]), .tmds(tmds[2]));

    always #5 clk = !clk;

    int errors = 0;
    int characters = 0;
    int worst = 0;
    int balance [3];

    function automatic int disparity(input logic [9:0] q);
        return 2 * $countones(q) - 10;
    endfunction

    // expected character of channel c for the inputs of the previous cycle
    task automatic check(input int c, input int k, input logic [2:0] kind_in, input logic hs, input logic vs,
                         input logic [7:0] d, input logic [9:0] q);
        logic [9:0] want;
        case (kind_in)
            KIND_VPRE, KIND_IPRE: begin
                want = (c == 0) ? CONTROL[{vs, hs}] : CONTROL[{1'b0, (c == 1) || (kind_in == KIND_IPRE)}];
            end
            KIND_VGUARD: want = (c == 1) ? 10'b0100110011 : 10'b1011001100;
            KIND_IGUARD: want = (c == 0) ? TERC4[{2'b11, vs, hs}] : 10'b0100110011;
            KIND_IDATA: want = TERC4[d[3:0]];
            default: want = (c == 0) ? CONTROL[{vs, hs}] : CONTROL[0];
        endcase
        if (kind_in == KIND_VIDEO) begin
            if (dvi_decode(q) != d) begin
                errors++;
                $display("channel %0d character %0d: %h decodes to %h, sent %h", c, k, q, dvi_decode(q), d);
            end
            balance[c] += disparity(q);
            if (balance[c] > worst) worst = balance[c];
            if (-balance[c] > worst) worst = -balance[c];
            if ((balance[c] > 8) || (balance[c] < -8)) begin
                errors++;
                $display("channel %0d: running disparity %0d out of bounds", c, balance[c]);
            end
        end else begin
            balance[c] = 0;
            if (q !== want) begin
                errors++;
                $display("channel %0d kind %0d: got %b, want %b", c, kind_in, q, want);
            end
            if ((kind_in == KIND_IDATA) && (terc4_decode(q) != int'(d[3:0]))) begin
                errors++;
            end
        end
    endtask

    logic [2:0] last_kind;
    logic       last_hsync;
    logic       last_vsync;
    logic [7:0] last0 [3];
    logic [7:0] last1 [3];
    logic       primed = 1'b0;

    // inputs change on the falling edge, and the next falling edge checks the characters they gave
    task automatic drive(input logic [2:0] k, input int cycles);
        for (int n = 0; n < cycles; n++) begin
            @(negedge clk);
            if (primed) begin
                for (int c = 0; c < 3; c++) begin
                    check(c, 0, last_kind, last_hsync, last_vsync, last0[c], tmds[c][9:0]);
                    check(c, 1, last_kind, last_hsync, last_vsync, last1[c], tmds[c][19:10]);
                end
                if (last_kind == KIND_VIDEO) characters += 2;
            end
            primed = 1'b1;
            kind = k;
            if (k == KIND_CTRL) begin
                hsync = 1'($urandom);
                vsync = 1'($urandom);
            end
            for (int c = 0; c < 3; c++) begin
                // runs of equal bytes as well as random ones
                data0[c] = ($urandom_range(0, 7) == 0) ? 8'h00 : 8'($urandom);
                data1[c] = ($urandom_range(0, 7) == 0) ? 8'hFF : 8'($urandom);
            end
            last_kind = kind;
            last_hsync = hsync;
            last_vsync = vsync;
            last0 = data0;
            last1 = data1;
        end
    endtask

    initial begin
        for (int c = 0; c < 3; c++) begin
            data0[c] = 8'd0;
            data1[c] = 8'd0;
            balance[c] = 0;
        end
        repeat (3) @(negedge clk);
        for (int c = 0; c < 3; c++) begin
            if (tmds[c] !== {2{10'b1101010100}}) begin
                errors++;
                $display("channel %0d: %b in reset", c, tmds[c]);
            end
        end
        rst_n = 1'b1;
        for (int period = 0; period < 400; period++) begin
            drive(KIND_CTRL, $urandom_range(1, 6));
            if (period % 3 == 2) begin
                drive(KIND_IPRE, 4);
                drive(KIND_IGUARD, 1);
                drive(KIND_IDATA, 16);
                drive(KIND_IGUARD, 1);
                drive(KIND_CTRL, 1);
            end
            drive(KIND_VPRE, 4);
            drive(KIND_VGUARD, 1);
            drive(KIND_VIDEO, $urandom_range(1, 200));
        end
        $display("%0d video characters per channel, largest running disparity %0d", characters, worst);
        if (errors == 0) begin
            $display("PASS tmds_encoder_tb");
        end else begin
            $display("FAIL tmds_encoder_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
