module pll_out_reg (
  input  logic        clk,
  input  logic        arst_n,
  input  logic [23:0] word_in,
  input  logic        load_in,
  output logic [23:0] word_out,
  output logic        load_out
);

  // nominal word of 297 MHz, held while pix_clk may not run
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      word_out <= 24'h4A4000;
      load_out <= 1'b0;
    end else begin
      word_out <= word_in;
      load_out <= load_in;
    end
  end

endmodule
