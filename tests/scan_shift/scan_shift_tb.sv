`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int RUN = 64;
  localparam int TAIL = 512;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [3:0]        frl_lane_lock;
  logic [59:0]       tmds_data;
  logic [23:0]       pll_freq_word;
  logic              pll_freq_load;
  logic              s_axi_awready;
  logic              s_axi_wready;
  logic [1:0]        s_axi_bresp;
  logic              s_axi_bvalid;
  logic              s_axi_arready;
  logic [31:0]       s_axi_rdata;
  logic [1:0]        s_axi_rresp;
  logic              s_axi_rvalid;
  logic              cfg_irq;

  string             domain [CHAINS];
  int                length [CHAINS];
  bit [CHAINS-1:0]   pattern [];
  logic [CHAINS-1:0] observed [];
  int                cycles;

  always #5 scan_clk = ~scan_clk;

  // The functional clocks stay low and the resets stay released. In scan
  // mode the clock multiplexers take scan_clk and the reset synchronizers are
  // bypassed, so neither reaches a scan flop.
  weywot_ftc dut (
    .link_clk      (1'b0),
    .link_rst_n    (1'b1),
    .frl_rx_data   (48'h0),
    .frl_rx_valid  (1'b0),
    .frl_lane_lock (frl_lane_lock),
    .pix_clk       (1'b0),
    .pix_rst_n     (1'b1),
    .tmds_data     (tmds_data),
    .tmds_ready    (1'b0),
    .pll_freq_word (pll_freq_word),
    .pll_freq_load (pll_freq_load),
    .pll_lock      (1'b0),
    .cfg_clk       (1'b0),
    .cfg_rst_n     (1'b1),
    .s_axi_awaddr  (12'h000),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'h000),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .cfg_irq       (cfg_irq),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // chain list
  function automatic int read_chains(string path);
    int    file;
    int    chain;
    int    flops;
    int    fields;
    string name;
    string last;
    string line;
    bit    seen [CHAINS];
    int    faults = 0;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open chain list %s", path);
      return 1;
    end
    void'($fgets(line, file));
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %s %d %s\n", chain, name, flops, last);
      if (fields <= 0) begin
        break;
      end
      if (fields != 4 || chain < 0 || chain >= CHAINS || flops < 1 || seen[chain]) begin
        $display("bad line in chain list %s: chain %0d flops %0d", path, chain, flops);
        faults++;
        continue;
      end
      seen[chain] = 1'b1;
      domain[chain] = name;
      length[chain] = flops;
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++) begin
      if (!seen[i]) begin
        $display("chain %0d is missing from %s", i, path);
        faults++;
      end
    end
    return faults;
  endfunction

  // A run of ones and a run of zeros, then a 32-bit LFSR seeded differently
  // for each chain, so that two chains that are shorted or swapped differ.
  function automatic void make_pattern();
    bit [31:0] lfsr [CHAINS];

    pattern = new[cycles];
    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i] = 32'h1 + 32'h9e37_79b9 * (i + 1);
    end
    for (int k = 0; k < cycles; k++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (k < RUN / 2) begin
          pattern[k][i] = 1'b1;
        end else if (k < RUN) begin
          pattern[k][i] = 1'b0;
        end else begin
          pattern[k][i] = lfsr[i][0];
          lfsr[i] = {1'b0, lfsr[i][31:1]} ^ (lfsr[i][0] ? 32'h8020_0003 : 32'h0);
        end
      end
    end
  endfunction

  // After clock edge k a chain of n flops shows the bit shifted in at edge
  // k-n+1. The scan cells have only QN, so the bit is inverted when n is odd.
  function automatic logic expected(int chain, int flops, int k);
    return pattern[k - flops + 1][chain] ^ flops[0];
  endfunction

  function automatic int mismatches(int chain, int flops, int from);
    int count = 0;
    for (int k = from; k < cycles; k++) begin
      if (observed[k][chain] !== expected(chain, flops, k)) begin
        count++;
      end
    end
    return count;
  endfunction

  // On a failure, look for the length that the chain does behave as, over
  // the last TAIL cycles.
  function automatic int apparent_length(int chain);
    for (int flops = 1; flops <= cycles - TAIL + 1; flops++) begin
      if (mismatches(chain, flops, cycles - TAIL) == 0) begin
        return flops;
      end
    end
    return 0;
  endfunction

  initial begin
    string path;
    int    longest;
    int    failed;
    int    flops;
    int    errors;
    int    first;
    int    apparent;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain list given (+chains=FILE)");
    end
    if (read_chains(path) != 0) begin
      $fatal(1, "chain list %s is not usable", path);
    end
    longest = 0;
    foreach (length[i]) begin
      longest = length[i] > longest ? length[i] : longest;
    end
    cycles = longest + RUN + TAIL;
    make_pattern();
    observed = new[cycles];

    // shift, sampling on the falling edge
    for (int k = 0; k < cycles; k++) begin
      scan_in = pattern[k];
      @(posedge scan_clk);
      @(negedge scan_clk);
      observed[k] = scan_out;
    end

    // compare once every flop holds pattern bits
    failed = 0;
    flops = 0;
    for (int i = 0; i < CHAINS; i++) begin
      errors = mismatches(i, length[i], length[i] - 1);
      flops += length[i];
      if (errors == 0) begin
        $display("chain %2d  %s  %4d flops  PASS  %0d bits compared", i, domain[i], length[i], cycles - length[i] + 1);
        continue;
      end
      failed++;
      first = -1;
      for (int k = length[i] - 1; k < cycles && first < 0; k++) begin
        if (observed[k][i] !== expected(i, length[i], k)) begin
          first = k;
        end
      end
      apparent = apparent_length(i);
      $display("chain %2d  %s  %4d flops  FAIL  %0d of %0d bits wrong, first in cycle %0d, %s", i, domain[i], length[i],
               errors, cycles - length[i] + 1, first,
               apparent > 0 ? $sformatf("shifts as %0d flops", apparent) : "matches no chain length");
    end

    $display("%0d cycles through %0d flops", cycles, flops);
    $display("scan_shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed > 0) begin
      $fatal(1, "%0d broken scan chains", failed);
    end
    $finish;
  end

endmodule
