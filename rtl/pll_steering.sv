module pll_steering (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        arst_n,
    input  logic        sample,
    input  logic [10:0] fill_words,
    input  logic        steer_en,
    input  logic        pll_lock_sync,
    input  logic [23:0] nominal_word,
    input  logic [12:0] set_point,
    input  logic [3:0]  p_shift,
    input  logic [3:0]  i_shift,
    output logic [23:0] pll_freq_word,
    output logic        pll_freq_load,
    output logic [12:0] fill_bytes
);

    localparam logic signed [29:0] WORD_MIN = 30'sh0048_0000;
    localparam logic signed [29:0] WORD_MAX = 30'sh004B_0000;

    logic steer_on;

    assign steer_on = pll_lock_sync && steer_en;

    // fill sample, saturated at 8191 bytes for a full buffer
    logic sampled;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_bytes <= 13'd0;
            sampled <= 1'b0;
        end else begin
            sampled <= sample && steer_on;
            if (sample) begin
                fill_bytes <= fill_words[10] ? 13'h1FFF : {fill_words[9:0], 3'b000};
            end
        end
    end

    // error and integral
    logic signed [13:0] error;
    logic signed [13:0] error_held;
    logic signed [23:0] integral;
    logic signed [24:0] integral_sum;
    logic               updated;

    assign error = $signed({1'b0, fill_bytes}) - $signed({1'b0, set_point});
    assign integral_sum = 25'(integral) + 25'(error);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            error_held <= 14'sd0;
            integral <= 24'sd0;
            updated <= 1'b0;
        end else begin
            updated <= sampled && steer_on;
            if (!steer_on) begin
                integral <= 24'sd0;
            end else if (sampled) begin
                error_held <= error;
                if (integral_sum[24] != integral_sum[23]) begin
                    integral <= {integral_sum[24], {23{!integral_sum[24]}}};
                end else begin
                    integral <= integral_sum[23:0];
                end
            end
        end
    end

    // new word, clamped to the range of the PLL
    logic signed [29:0] proportional;
    logic signed [29:0] integral_term;
    logic signed [29:0] word_sum;
    logic [23:0]        word_clamped;

    assign proportional = 30'(error_held) <<< p_shift;
    assign integral_term = 30'(integral >>> i_shift);
    assign word_sum = $signed({6'd0, nominal_word}) + proportional + integral_term;

    always_comb begin
        if (word_sum < WORD_MIN) begin
            word_clamped = WORD_MIN[23:0];
        end else if (word_sum > WORD_MAX) begin
            word_clamped = WORD_MAX[23:0];
        end else begin
            word_clamped = word_sum[23:0];
        end
    end

    // the word returns to nominal, with a load, whenever steering is off
    logic [23:0] word_next;
    logic        load_next;

    always_comb begin
        if (!steer_on) begin
            word_next = nominal_word;
            load_next = pll_freq_word != nominal_word;
        end else if (updated) begin
            word_next = word_clamped;
            load_next = 1'b1;
        end else begin
            word_next = pll_freq_word;
            load_next = 1'b0;
        end
    end

    pll_out_reg u_pll_out (
        .clk      (clk),
        .arst_n   (arst_n),
        .word_in  (word_next),
        .load_in  (load_next),
        .word_out (pll_freq_word),
        .load_out (pll_freq_load)
    );

endmodule
