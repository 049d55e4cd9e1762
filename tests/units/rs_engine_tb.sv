module rs_engine_tb;
  import rs_model::*;

  localparam int LATENCY = 74;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [31:0] syndromes = '0;
  logic        idle;
  logic        done;
  logic        uncorrectable;
  logic [1:0]  count;
  logic [7:0]  symbol0;
  logic [7:0]  value0;
  logic [7:0]  symbol1;
  logic [7:0]  value1;

  int errors = 0;
  int checked = 0;
  int failed_cases = 0;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  rs_engine dut (.*);

  function automatic void error_syndromes(int weight, output symbol_t s [4]);
    symbol_t word [254] = '{default: 8'h00};
    for (int e = 0; e < weight; e++) begin
      int i;
      do i = $urandom_range(253); while (word[i] != 0);
      word[i] = 8'($urandom_range(255, 1));
    end
    compute_syndromes(word, s);
  endfunction

  task automatic check(symbol_t s [4], int weight, int cycles);
    decode_t expect_result = decode(s);
    bit ok = 1;
    if (weight <= 2 && (expect_result.fail || expect_result.count != weight)) begin
      $display("model disagrees with weight %0d", weight);
      ok = 0;
    end
    if (cycles != LATENCY) ok = 0;
    if (uncorrectable != expect_result.fail) ok = 0;
    if (!expect_result.fail) begin
      if (int'(count) != expect_result.count) ok = 0;
      if (expect_result.count >= 1 && (int'(symbol0) != expect_result.symbol[0] || value0 != expect_result.value[0])) ok = 0;
      if (expect_result.count == 2 && (int'(symbol1) != expect_result.symbol[1] || value1 != expect_result.value[1])) ok = 0;
    end else if (count != 0) begin
      ok = 0;
    end
    if (!ok) begin
      errors++;
      if (errors < 10) $display("mismatch: S=%h %h %h %h weight %0d cycles %0d got unc %0d count %0d %0d:%h %0d:%h",
                                 s[3], s[2], s[1], s[0], weight, cycles, uncorrectable, count, symbol0, value0, symbol1, value1);
    end
    checked++;
    if (expect_result.fail) failed_cases++;
  endtask

  initial begin
    symbol_t s [4];
    int cycles;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int n = 0; n < 600; n++) begin
      automatic int weight = n % 6;
      if (weight <= 4) begin
        error_syndromes(weight, s);
      end else begin
        for (int j = 0; j < 4; j++) s[j] = 8'($urandom);
      end
      if (!idle) $display("engine not idle at start");
      start = 1'b1;
      syndromes = {s[3], s[2], s[1], s[0]};
      @(negedge clk);
      start = 1'b0;
      syndromes = '0;
      cycles = 1;
      while (!done) begin
        @(negedge clk);
        cycles++;
      end
      // the next codeword starts in the done cycle
      check(s, weight, cycles);
    end
    if (errors == 0) $display("PASS rs_engine_tb: %0d codewords, %0d uncorrectable", checked, failed_cases);
    else $display("FAIL rs_engine_tb: %0d of %0d codewords wrong", errors, checked);
    $finish;
  end

endmodule
