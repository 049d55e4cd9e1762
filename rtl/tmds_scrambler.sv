module tmds_scrambler (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [2:0]  in_kind,
    input  logic        in_hsync,
    input  logic        in_vsync,
    input  logic [47:0] in_data,
    input  logic        in_frame,
    input  logic        in_scramble,
    output logic [2:0]  out_kind,
    output logic        out_hsync,
    output logic        out_vsync,
    output logic [47:0] out_data
);

    localparam logic [2:0] KIND_CTRL  = 3'd0;
    localparam logic [2:0] KIND_VIDEO = 3'd3;
    localparam logic [2:0] KIND_IDATA = 3'd6;

    function automatic logic [15:0] seed(input logic [1:0] channel);
        seed = 16'hFFFF - {14'd0, channel};
    endfunction

    // sixteen steps, two characters
    function automatic logic [15:0] advance(input logic [15:0] state);
        advance = state;
        for (int i = 0; i < 16; i++) begin
            advance = {advance[14:0], advance[15] ^ advance[4] ^ advance[3] ^ advance[2]};
        end
    endfunction

    logic [15:0] lfsr [3];
    logic        data_char;

    assign data_char = (in_kind == KIND_VIDEO) || (in_kind == KIND_IDATA);

    // the key of step k is s[16-k], so character 0 takes s[15:8] and character 1 s[7:0], both reversed
    logic [47:0] stream;
    logic [47:0] key;

    always_comb begin
        for (int c = 0; c < 3; c++) begin
            for (int i = 0; i < 8; i++) begin
                stream[8*c + i] = lfsr[c][15 - i];
                stream[24 + 8*c + i] = lfsr[c][7 - i];
            end
        end
    end

    always_comb begin
        if (!in_scramble) begin
            key = 48'd0;
        end else if (in_kind == KIND_VIDEO) begin
            key = stream;
        end else if (in_kind == KIND_IDATA) begin
            key = stream & {6{8'h0F}};
        end else begin
            key = 48'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || in_frame) begin
            for (int c = 0; c < 3; c++) begin
                lfsr[c] <= seed(2'(c));
            end
        end else if (data_char) begin
            for (int c = 0; c < 3; c++) begin
                lfsr[c] <= advance(lfsr[c]);
            end
        end
    end

    always_ff @(posedge clk) begin
        out_data <= in_data ^ key;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_kind <= KIND_CTRL;
            out_hsync <= 1'b0;
            out_vsync <= 1'b0;
        end else begin
            out_kind <= in_kind;
            out_hsync <= in_hsync;
            out_vsync <= in_vsync;
        end
    end

endmodule
