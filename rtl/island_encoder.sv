module island_encoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [2:0]  in_kind,
    input  logic        in_hsync,
    input  logic        in_vsync,
    input  logic [47:0] in_data,
    input  logic        in_frame,
    input  logic        in_scramble,
    input  logic        in_load,
    input  logic        header_write,
    input  logic        sub_write,
    input  logic [57:0] rec_data,
    output logic [2:0]  out_kind,
    output logic        out_hsync,
    output logic        out_vsync,
    output logic [47:0] out_data,
    output logic        out_frame,
    output logic        out_scramble
);

    localparam logic [2:0] KIND_CTRL  = 3'd0;
    localparam logic [2:0] KIND_IDATA = 3'd6;

    // bit-reversed form of 1 + x^6 + x^7 + x^8, the first bit sent in bit 0
    localparam logic [7:0] BCH_TAPS = 8'h83;

    function automatic logic [7:0] bch_step(input logic [7:0] parity, input logic bit_in);
        bch_step = {1'b0, parity[7:1]} ^ ((parity[0] ^ bit_in) ? BCH_TAPS : 8'h00);
    endfunction

    // staged island, written from the queue ahead of its position
    logic [23:0] stage_header;
    logic [55:0] stage_sub [4];

    // island data is always loaded before it is sent, so none of it is reset
    always_ff @(posedge clk) begin
        if (header_write) begin
            stage_header <= rec_data[48:25];
        end else if (sub_write) begin
            stage_sub[rec_data[57:56]] <= rec_data[55:0];
        end
    end

    // island being sent
    logic [23:0] header;
    logic [55:0] sub [4];
    logic [7:0]  header_parity;
    logic [7:0]  sub_parity [4];
    logic [3:0]  cycle;

    logic [1:0]  header_bits;
    logic [3:0]  sub_bits [4];
    logic [7:0]  header_parity_next;
    logic [7:0]  sub_parity_next [4];

    // twelve cycles of header bits, then four of parity
    always_comb begin
        if (cycle < 4'd12) begin
            header_bits = header[1:0];
            header_parity_next = bch_step(bch_step(header_parity, header[0]), header[1]);
        end else begin
            header_bits = header_parity[1:0];
            header_parity_next = {2'b00, header_parity[7:2]};
        end
    end

    // fourteen cycles of subpacket bits, then two of parity
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            if (cycle < 4'd14) begin
                sub_bits[k] = sub[k][3:0];
                sub_parity_next[k] = sub_parity[k];
                for (int i = 0; i < 4; i++) begin
                    sub_parity_next[k] = bch_step(sub_parity_next[k], sub[k][i]);
                end
            end else begin
                sub_bits[k] = sub_parity[k][3:0];
                sub_parity_next[k] = {4'b0000, sub_parity[k][7:4]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (in_load) begin
            header <= stage_header;
            header_parity <= 8'd0;
            cycle <= 4'd0;
            for (int k = 0; k < 4; k++) begin
                sub[k] <= stage_sub[k];
                sub_parity[k] <= 8'd0;
            end
        end else if (in_kind == KIND_IDATA) begin
            header <= {2'b00, header[23:2]};
            header_parity <= header_parity_next;
            cycle <= cycle + 4'd1;
            for (int k = 0; k < 4; k++) begin
                sub[k] <= {4'h0, sub[k][55:4]};
                sub_parity[k] <= sub_parity_next[k];
            end
        end
    end

    // channel 0 carries hsync, vsync, a header bit and the not-first flag, channels 1 and 2 a bit of each subpacket
    logic [47:0] terc4_data;

    always_comb begin
        terc4_data = 48'd0;
        terc4_data[3:0] = {cycle != 4'd0, header_bits[0], in_vsync, in_hsync};
        terc4_data[27:24] = {1'b1, header_bits[1], in_vsync, in_hsync};
        for (int k = 0; k < 4; k++) begin
            terc4_data[8 + k] = sub_bits[k][0];
            terc4_data[16 + k] = sub_bits[k][1];
            terc4_data[32 + k] = sub_bits[k][2];
            terc4_data[40 + k] = sub_bits[k][3];
        end
    end

    always_ff @(posedge clk) begin
        out_data <= (in_kind == KIND_IDATA) ? terc4_data : in_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_kind <= KIND_CTRL;
            out_hsync <= 1'b0;
            out_vsync <= 1'b0;
            out_frame <= 1'b0;
            out_scramble <= 1'b0;
        end else begin
            out_kind <= in_kind;
            out_hsync <= in_hsync;
            out_vsync <= in_vsync;
            out_frame <= in_frame;
            out_scramble <= in_scramble;
        end
    end

endmodule
