module rs_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] syndromes,
  output logic        idle,
  output logic        done,
  output logic        uncorrectable,
  output logic [1:0]  count,
  output logic [7:0]  symbol0,
  output logic [7:0]  value0,
  output logic [7:0]  symbol1,
  output logic [7:0]  value1
);

  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] power;
    power = 8'h01;
    for (int k = 0; k < exponent % 255; k++) begin
      power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1D : 8'h00);
    end
    return power;
  endfunction

  localparam logic [6:0] CHIEN_LOAD = 7'd8;
  localparam logic [6:0] CHIEN_FIRST = 7'd9;
  localparam logic [6:0] CHIEN_LAST = 7'd72;
  localparam logic [6:0] LAST_STEP = 7'd74;

  // sequencer
  logic [6:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start) begin
      step <= 7'd1;
    end else if (step == LAST_STEP) begin
      step <= '0;
    end else if (step != '0) begin
      step <= step + 7'd1;
    end
  end

  assign done = step == LAST_STEP;
  assign idle = step == '0 || done;

  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) start |-> idle);

  // syndromes
  logic [31:0] syndrome_reg;
  logic [7:0]  s0;
  logic [7:0]  s1;
  logic [7:0]  s2;
  logic [7:0]  s3;

  always_ff @(posedge clk) begin
    if (start) begin
      syndrome_reg <= syndromes;
    end
  end

  assign {s3, s2, s1, s0} = syndrome_reg;

  // The stages below load on every cycle and settle one step apart after
  // syndrome_reg is loaded, so each is read only from its own step on.

  // determinant and numerators
  logic [7:0] s1_square;
  logic [7:0] s0_s2;
  logic [7:0] s1_s2;
  logic [7:0] s0_s3;
  logic [7:0] s1_s3;
  logic [7:0] s2_square;
  logic [7:0] determinant;
  logic [7:0] numerator1;
  logic [7:0] numerator2;

  gf256_mul u_s1_square (.a(s1), .b(s1), .product(s1_square));
  gf256_mul u_s0_s2     (.a(s0), .b(s2), .product(s0_s2));
  gf256_mul u_s1_s2     (.a(s1), .b(s2), .product(s1_s2));
  gf256_mul u_s0_s3     (.a(s0), .b(s3), .product(s0_s3));
  gf256_mul u_s1_s3     (.a(s1), .b(s3), .product(s1_s3));
  gf256_mul u_s2_square (.a(s2), .b(s2), .product(s2_square));

  always_ff @(posedge clk) begin
    determinant <= s1_square ^ s0_s2;
    numerator1 <= s1_s2 ^ s0_s3;
    numerator2 <= s1_s3 ^ s2_square;
  end

  // error locator
  logic       two_errors;
  logic       one_error;
  logic [7:0] lambda0;
  logic [7:0] lambda1;
  logic [7:0] lambda2;
  logic [1:0] expected;
  logic       failed;

  assign two_errors = determinant != '0;
  assign one_error = !two_errors && s0 != '0 && numerator1 == '0;

  always_ff @(posedge clk) begin
    lambda0 <= two_errors ? determinant : s0;
    lambda1 <= two_errors ? numerator1 : s1;
    lambda2 <= two_errors ? numerator2 : 8'h00;
    expected <= two_errors ? 2'd2 : {1'b0, one_error};
    failed <= syndrome_reg != '0 && !two_errors && !one_error;
  end

  // evaluator and inverse of lambda1 as lambda1^254
  logic [7:0] s0_lambda0;
  logic [7:0] s1_lambda0;
  logic [7:0] s0_lambda1;
  logic [7:0] lambda1_square;
  logic [7:0] lambda1_cube;
  logic [7:0] omega0;
  logic [7:0] omega1;
  logic [7:0] power3;

  gf256_mul u_s0_lambda0     (.a(s0), .b(lambda0), .product(s0_lambda0));
  gf256_mul u_s1_lambda0     (.a(s1), .b(lambda0), .product(s1_lambda0));
  gf256_mul u_s0_lambda1     (.a(s0), .b(lambda1), .product(s0_lambda1));
  gf256_mul u_lambda1_square (.a(lambda1), .b(lambda1), .product(lambda1_square));
  gf256_mul u_lambda1_cube   (.a(lambda1_square), .b(lambda1), .product(lambda1_cube));

  always_ff @(posedge clk) begin
    omega0 <= s0_lambda0;
    omega1 <= s1_lambda0 ^ s0_lambda1;
    power3 <= lambda1_cube;
  end

  logic [7:0] power3_square;
  logic [7:0] power12;
  logic [7:0] power15_next;
  logic [7:0] power15;

  gf256_mul u_power6  (.a(power3), .b(power3), .product(power3_square));
  gf256_mul u_power12 (.a(power3_square), .b(power3_square), .product(power12));
  gf256_mul u_power15 (.a(power12), .b(power3), .product(power15_next));

  always_ff @(posedge clk) begin
    power15 <= power15_next;
  end

  logic [7:0] power30;
  logic [7:0] power60;
  logic [7:0] power63_next;
  logic [7:0] power63;

  gf256_mul u_power30 (.a(power15), .b(power15), .product(power30));
  gf256_mul u_power60 (.a(power30), .b(power30), .product(power60));
  gf256_mul u_power63 (.a(power60), .b(power3), .product(power63_next));

  always_ff @(posedge clk) begin
    power63 <= power63_next;
  end

  logic [7:0] power126;
  logic [7:0] power127_next;
  logic [7:0] power127;

  gf256_mul u_power126 (.a(power63), .b(power63), .product(power126));
  gf256_mul u_power127 (.a(power126), .b(lambda1), .product(power127_next));

  always_ff @(posedge clk) begin
    power127 <= power127_next;
  end

  // error values are scaled0 * X + scaled1 at locator X
  logic [7:0] inverse;
  logic [7:0] scaled0_next;
  logic [7:0] scaled1_next;
  logic [7:0] scaled0;
  logic [7:0] scaled1;

  gf256_mul u_inverse (.a(power127), .b(power127), .product(inverse));
  gf256_mul u_scaled0 (.a(omega0), .b(inverse), .product(scaled0_next));
  gf256_mul u_scaled1 (.a(omega1), .b(inverse), .product(scaled1_next));

  always_ff @(posedge clk) begin
    scaled0 <= scaled0_next;
    scaled1 <= scaled1_next;
  end

  // Chien search, symbol i tested at alpha^(i+2), locator alpha^(253-i)
  logic [7:0] locator1;
  logic [7:0] locator2;
  logic [7:0] forney;
  logic [5:0] chien_index;
  logic       chien_active;
  logic [7:0] locator1_start;
  logic [7:0] locator2_start;
  logic [7:0] forney_start;
  logic [7:0] locator1_step;
  logic [7:0] locator2_step;
  logic [7:0] forney_step;

  assign chien_active = step >= CHIEN_FIRST && step <= CHIEN_LAST;

  gf256_mul u_locator1_start (.a(lambda1), .b(alpha_power(2)), .product(locator1_start));
  gf256_mul u_locator2_start (.a(lambda2), .b(alpha_power(4)), .product(locator2_start));
  gf256_mul u_forney_start   (.a(scaled0), .b(alpha_power(253)), .product(forney_start));
  gf256_mul u_locator1_step  (.a(locator1), .b(alpha_power(4)), .product(locator1_step));
  gf256_mul u_locator2_step  (.a(locator2), .b(alpha_power(8)), .product(locator2_step));
  gf256_mul u_forney_step    (.a(forney), .b(alpha_power(251)), .product(forney_step));

  always_ff @(posedge clk) begin
    if (step == CHIEN_LOAD) begin
      locator1 <= locator1_start;
      locator2 <= locator2_start;
      forney <= forney_start;
      chien_index <= '0;
    end else if (chien_active) begin
      locator1 <= locator1_step;
      locator2 <= locator2_step;
      forney <= forney_step;
      chien_index <= chien_index + 6'd1;
    end
  end

  logic [3:0] hit_next;
  logic [7:0] lane_value [4];
  logic [3:0] hit;
  logic [7:0] hit_value [4];
  logic [5:0] hit_index;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [7:0] term1;
    logic [7:0] term2;
    logic [7:0] forney_lane;
    logic       in_code;

    gf256_mul u_term1  (.a(locator1), .b(alpha_power(lane)), .product(term1));
    gf256_mul u_term2  (.a(locator2), .b(alpha_power(2 * lane)), .product(term2));
    gf256_mul u_forney (.a(forney), .b(alpha_power(255 - lane)), .product(forney_lane));

    // Symbols 254 and 255 of the last step lie outside the shortened code.
    assign in_code = lane < 2 || chien_index != 6'd63;
    assign hit_next[lane] = chien_active && expected != 2'd0 && in_code && (lambda0 ^ term1 ^ term2) == 8'h00;
    assign lane_value[lane] = forney_lane ^ scaled1;
  end

  always_ff @(posedge clk) begin
    hit <= hit_next;
    hit_value <= lane_value;
    hit_index <= chien_index;
  end

  // collect up to two roots
  logic [1:0] found;
  logic [1:0] tally;
  logic [7:0] symbol0_next;
  logic [7:0] value0_next;
  logic [7:0] symbol1_next;
  logic [7:0] value1_next;

  always_comb begin
    tally = found;
    symbol0_next = symbol0;
    value0_next = value0;
    symbol1_next = symbol1;
    value1_next = value1;
    for (int lane = 0; lane < 4; lane++) begin
      if (hit[lane]) begin
        if (tally == 2'd0) begin
          symbol0_next = {hit_index, 2'(lane)};
          value0_next = hit_value[lane];
        end
        if (tally == 2'd1) begin
          symbol1_next = {hit_index, 2'(lane)};
          value1_next = hit_value[lane];
        end
        if (tally != 2'd3) begin
          tally = tally + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step == CHIEN_LOAD) begin
      found <= '0;
    end else begin
      found <= tally;
    end
    symbol0 <= symbol0_next;
    value0 <= value0_next;
    symbol1 <= symbol1_next;
    value1 <= value1_next;
  end

  assign uncorrectable = failed || found != expected;
  assign count = uncorrectable ? 2'd0 : expected;

endmodule
