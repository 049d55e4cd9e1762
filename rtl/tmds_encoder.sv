module tmds_encoder #(
    parameter int CHANNEL = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [2:0]  kind,
    input  logic        hsync,
    input  logic        vsync,
    input  logic [7:0]  data0,
    input  logic [7:0]  data1,
    output logic [19:0] tmds
);

    localparam logic [2:0] KIND_VPRE   = 3'd1;
    localparam logic [2:0] KIND_VGUARD = 3'd2;
    localparam logic [2:0] KIND_VIDEO  = 3'd3;
    localparam logic [2:0] KIND_IPRE   = 3'd4;
    localparam logic [2:0] KIND_IGUARD = 3'd5;
    localparam logic [2:0] KIND_IDATA  = 3'd6;

    localparam logic [9:0] VIDEO_GUARD = (CHANNEL == 1) ? 10'b0100110011 : 10'b1011001100;
    localparam logic [9:0] ISLAND_GUARD = 10'b0100110011;

    // running disparity is kept in units of two, range -4 to 4
    logic signed [3:0] disparity;

    function automatic logic [9:0] control_char(input logic c1, input logic c0);
        case ({c1, c0})
            2'b00:   control_char = 10'b1101010100;
            2'b01:   control_char = 10'b0010101011;
            2'b10:   control_char = 10'b0101010100;
            default: control_char = 10'b1010101011;
        endcase
    endfunction

    function automatic logic [9:0] terc4(input logic [3:0] nibble);
        case (nibble)
            4'h0:    terc4 = 10'b1010011100;
            4'h1:    terc4 = 10'b1001100011;
            4'h2:    terc4 = 10'b1011100100;
            4'h3:    terc4 = 10'b1011100010;
            4'h4:    terc4 = 10'b0101110001;
            4'h5:    terc4 = 10'b0100011110;
            4'h6:    terc4 = 10'b0110001110;
            4'h7:    terc4 = 10'b0100111100;
            4'h8:    terc4 = 10'b1011001100;
            4'h9:    terc4 = 10'b0100111001;
            4'hA:    terc4 = 10'b0110011100;
            4'hB:    terc4 = 10'b1011000110;
            4'hC:    terc4 = 10'b1010001110;
            4'hD:    terc4 = 10'b1001110001;
            4'hE:    terc4 = 10'b0101100011;
            default: terc4 = 10'b1011000011;
        endcase
    endfunction

    function automatic logic [3:0] ones(input logic [7:0] value);
        ones = 4'd0;
        for (int i = 0; i < 8; i++) begin
            ones = ones + {3'd0, value[i]};
        end
    endfunction

    // transition minimizing, independent of disparity
    function automatic logic [8:0] minimize(input logic [7:0] value);
        logic use_xnor;
        logic [3:0] count;
        count = ones(value);
        use_xnor = (count > 4'd4) || ((count == 4'd4) && !value[0]);
        minimize[0] = value[0];
        for (int i = 1; i < 8; i++) begin
            minimize[i] = use_xnor ? !(minimize[i-1] ^ value[i]) : (minimize[i-1] ^ value[i]);
        end
        minimize[8] = !use_xnor;
    endfunction

    logic [8:0] word0;
    logic [8:0] word1;
    logic signed [3:0] balance0;
    logic signed [3:0] balance1;

    assign word0 = minimize(data0);
    assign word1 = minimize(data1);

    // half of (ones - zeros) of the eight data bits
    assign balance0 = ones(word0[7:0]) - 4'd4;
    assign balance1 = ones(word1[7:0]) - 4'd4;

    // disparity decision, one character
    function automatic logic [13:0] dc_balance(
        input logic [8:0]        word,
        input logic signed [3:0] balance,
        input logic signed [3:0] running
    );
        logic [9:0] char;
        logic signed [3:0] next;
        logic signed [3:0] word_bit;
        word_bit = {3'd0, word[8]};
        if ((running == 4'sd0) || (balance == 4'sd0)) begin
            char = {!word[8], word[8], word[8] ? word[7:0] : ~word[7:0]};
            next = word[8] ? running + balance : running - balance;
        end else if ((running > 4'sd0) == (balance > 4'sd0)) begin
            char = {1'b1, word[8], ~word[7:0]};
            next = running + word_bit - balance;
        end else begin
            char = {1'b0, word[8], word[7:0]};
            next = running + balance - (4'sd1 - word_bit);
        end
        dc_balance = {next, char};
    endfunction

    logic [13:0] video0;
    logic [13:0] video1;

    // both characters resolve in this cycle, the second one from the first one's disparity
    assign video0 = dc_balance(word0, balance0, disparity);
    assign video1 = dc_balance(word1, balance1, video0[13:10]);

    logic [9:0] sync_char;
    logic [9:0] preamble_char;
    logic [19:0] tmds_next;

    assign sync_char = control_char(vsync, hsync);

    always_comb begin
        if (CHANNEL == 0) begin
            preamble_char = sync_char;
        end else if (CHANNEL == 1) begin
            preamble_char = control_char(1'b0, 1'b1);
        end else begin
            preamble_char = control_char(1'b0, kind == KIND_IPRE);
        end
    end

    always_comb begin
        case (kind)
            KIND_VPRE, KIND_IPRE: begin
                tmds_next = {2{preamble_char}};
            end
            KIND_VGUARD: begin
                tmds_next = {2{VIDEO_GUARD}};
            end
            KIND_VIDEO: begin
                tmds_next = {video1[9:0], video0[9:0]};
            end
            KIND_IGUARD: begin
                if (CHANNEL == 0) begin
                    tmds_next = {2{terc4({2'b11, vsync, hsync})}};
                end else begin
                    tmds_next = {2{ISLAND_GUARD}};
                end
            end
            KIND_IDATA: begin
                tmds_next = {terc4(data1[3:0]), terc4(data0[3:0])};
            end
            default: begin
                if (CHANNEL == 0) begin
                    tmds_next = {2{sync_char}};
                end else begin
                    tmds_next = {2{control_char(1'b0, 1'b0)}};
                end
            end
        endcase
    end

    assert property (@(posedge clk) disable iff (!rst_n) (disparity >= -4'sd4) && (disparity <= 4'sd4));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tmds <= {2{10'b1101010100}};
            disparity <= 4'sd0;
        end else begin
            tmds <= tmds_next;
            if (kind == KIND_VIDEO) begin
                disparity <= video1[13:10];
            end else begin
                disparity <= 4'sd0;
            end
        end
    end

endmodule
