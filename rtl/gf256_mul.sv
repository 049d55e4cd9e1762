module gf256_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  localparam logic [8:0] FIELD_POLY = 9'h11D;

  logic [14:0] partial;

  always_comb begin
    partial = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        partial[i + j] = partial[i + j] ^ (a[i] & b[j]);
      end
    end

    // reduce modulo x^8 + x^4 + x^3 + x^2 + 1
    for (int k = 14; k >= 8; k--) begin
      partial[k - 8 +: 9] = partial[k - 8 +: 9] ^ ({9{partial[k]}} & FIELD_POLY);
    end

    product = partial[7:0];
  end

endmodule
