package rs_model;

  typedef logic [7:0] symbol_t;

  typedef struct {
    bit      fail;
    int      count;
    int      symbol [2];
    symbol_t value [2];
  } decode_t;

  function automatic symbol_t gf_mul(symbol_t a, symbol_t b);
    symbol_t product = 8'h00;
    symbol_t shifted = a;
    for (int k = 0; k < 8; k++) begin
      if (b[k]) product ^= shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  function automatic symbol_t alpha_pow(int exponent);
    symbol_t power = 8'h01;
    for (int k = 0; k < ((exponent % 255) + 255) % 255; k++) power = gf_mul(power, 8'h02);
    return power;
  endfunction

  function automatic symbol_t gf_inv(symbol_t a);
    symbol_t result = 8'h01;
    for (int k = 0; k < 254; k++) result = gf_mul(result, a);
    return result;
  endfunction

  function automatic int gf_log(symbol_t a);
    symbol_t power = 8'h01;
    for (int k = 0; k < 255; k++) begin
      if (power == a) return k;
      power = gf_mul(power, 8'h02);
    end
    return -1;
  endfunction

  // symbol i of a codeword is the coefficient of x^(253-i)
  function automatic void encode(ref symbol_t word [254]);
    symbol_t generator [4] = '{8'd15, 8'd54, 8'd120, 8'd64};
    symbol_t remainder [4] = '{default: 8'h00};
    for (int i = 0; i < 250; i++) begin
      symbol_t feedback = word[i] ^ remainder[0];
      for (int k = 0; k < 3; k++) remainder[k] = remainder[k + 1] ^ gf_mul(feedback, generator[k]);
      remainder[3] = gf_mul(feedback, generator[3]);
    end
    for (int k = 0; k < 4; k++) word[250 + k] = remainder[k];
  endfunction

  function automatic void compute_syndromes(ref symbol_t word [254], output symbol_t s [4]);
    for (int j = 0; j < 4; j++) begin
      s[j] = 8'h00;
      for (int i = 0; i < 254; i++) s[j] = gf_mul(s[j], alpha_pow(j)) ^ word[i];
    end
  endfunction

  // bounded-distance decoding by elimination, independent of the locator method
  function automatic decode_t decode(symbol_t s [4]);
    decode_t result;
    symbol_t x1;
    result.fail = 0;
    result.count = 0;
    result.symbol = '{0, 0};
    result.value = '{8'h00, 8'h00};
    if (s[0] == 0 && s[1] == 0 && s[2] == 0 && s[3] == 0) return result;
    if (s[0] != 0) begin
      symbol_t x = gf_mul(s[1], gf_inv(s[0]));
      if (x != 0 && gf_mul(s[1], x) == s[2] && gf_mul(s[2], x) == s[3] && gf_log(x) <= 253) begin
        result.count = 1;
        result.symbol[0] = 253 - gf_log(x);
        result.value[0] = s[0];
        return result;
      end
    end
    x1 = 8'h01;
    for (int p1 = 0; p1 < 254; p1++) begin
      symbol_t t0 = s[1] ^ gf_mul(x1, s[0]);
      symbol_t t1 = s[2] ^ gf_mul(x1, s[1]);
      symbol_t t2 = s[3] ^ gf_mul(x1, s[2]);
      if (t0 != 0) begin
        symbol_t x2 = gf_mul(t1, gf_inv(t0));
        if (x2 != 0 && x2 != x1 && gf_mul(t1, x2) == t2 && gf_log(x2) <= 253) begin
          symbol_t y2 = gf_mul(t0, gf_inv(x2 ^ x1));
          symbol_t y1 = s[0] ^ y2;
          if (y1 != 0) begin
            int i1 = 253 - p1;
            int i2 = 253 - gf_log(x2);
            result.count = 2;
            result.symbol = (i1 < i2) ? '{i1, i2} : '{i2, i1};
            result.value = (i1 < i2) ? '{y1, y2} : '{y2, y1};
            return result;
          end
        end
      end
      x1 = gf_mul(x1, 8'h02);
    end
    result.fail = 1;
    return result;
  endfunction

endpackage
