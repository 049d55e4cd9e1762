package tmds_model;

    // symbol kinds of the pixel-side stream
    localparam logic [2:0] KIND_CTRL   = 3'd0;
    localparam logic [2:0] KIND_VPRE   = 3'd1;
    localparam logic [2:0] KIND_VGUARD = 3'd2;
    localparam logic [2:0] KIND_VIDEO  = 3'd3;
    localparam logic [2:0] KIND_IPRE   = 3'd4;
    localparam logic [2:0] KIND_IGUARD = 3'd5;
    localparam logic [2:0] KIND_IDATA  = 3'd6;

    localparam logic [9:0] TERC4 [16] = '{
        10'b1010011100, 10'b1001100011, 10'b1011100100, 10'b1011100010,
        10'b0101110001, 10'b0100011110, 10'b0110001110, 10'b0100111100,
        10'b1011001100, 10'b0100111001, 10'b0110011100, 10'b1011000110,
        10'b1010001110, 10'b1001110001, 10'b0101100011, 10'b1011000011
    };

    localparam logic [9:0] CONTROL [4] = '{10'b1101010100, 10'b0010101011, 10'b0101010100, 10'b1010101011};

    function automatic logic [7:0] dvi_decode(input logic [9:0] q);
        logic [7:0] m;
        logic [7:0] d;
        m = q[9] ? ~q[7:0] : q[7:0];
        d[0] = m[0];
        for (int i = 1; i < 8; i++) begin
            d[i] = q[8] ? (m[i] ^ m[i-1]) : !(m[i] ^ m[i-1]);
        end
        return d;
    endfunction

    function automatic int terc4_decode(input logic [9:0] q);
        for (int n = 0; n < 16; n++) begin
            if (TERC4[n] == q) begin
                return n;
            end
        end
        return -1;
    endfunction

    // parity by long division of m(x) x^8 by 1 + x^6 + x^7 + x^8, first bit sent as the highest power
    function automatic logic [7:0] bch_parity(input logic [55:0] message, input int length);
        logic [63:0] r;
        logic [7:0] parity;
        r = 64'd0;
        for (int i = 0; i < length; i++) begin
            r[i] = message[i];
        end
        for (int i = 0; i < length; i++) begin
            if (r[i]) begin
                r[i] = 1'b0;
                r[i + 1] = !r[i + 1];
                r[i + 2] = !r[i + 2];
                r[i + 8] = !r[i + 8];
            end
        end
        for (int j = 0; j < 8; j++) begin
            parity[j] = r[length + j];
        end
        return parity;
    endfunction

    // one step of the scrambler sequence, key bit before the shift
    function automatic logic [15:0] lfsr_step(input logic [15:0] s);
        return {s[14:0], s[15] ^ s[4] ^ s[3] ^ s[2]};
    endfunction

endpackage
