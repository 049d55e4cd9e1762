`timescale 1ns/1ps

module weywot_ftc_reset_x_tb;

  logic        link_clk = 1'b0;
  logic        pix_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        link_rst_n = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [47:0] frl_rx_data = '0;
  logic        frl_rx_valid = 1'b0;
  logic [3:0]  frl_lane_lock;
  logic [59:0] tmds_data;
  logic        tmds_ready = 1'b1;
  logic [23:0] pll_freq_word;
  logic        pll_freq_load;
  logic        pll_lock = 1'b0;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        cfg_irq;
  logic [15:0] scan_out;

  bit          skip_pix_reset;
  int          unknown_cycles;

  always #0.5 link_clk = ~link_clk;
  always #1.6835 pix_clk = ~pix_clk;
  always #1.0 cfg_clk = ~cfg_clk;

  weywot_ftc dut (
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .frl_rx_data   (frl_rx_data),
    .frl_rx_valid  (frl_rx_valid),
    .frl_lane_lock (frl_lane_lock),
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .tmds_data     (tmds_data),
    .tmds_ready    (tmds_ready),
    .pll_freq_word (pll_freq_word),
    .pll_freq_load (pll_freq_load),
    .pll_lock      (pll_lock),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axi_awaddr  (12'h000),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (12'h000),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .cfg_irq       (cfg_irq),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // control outputs, sampled on their own clocks
  always @(posedge link_clk) begin
    if (link_rst_n && $isunknown(frl_lane_lock)) begin
      unknown_cycles++;
    end
  end

  always @(posedge pix_clk) begin
    if (pix_rst_n && $isunknown({tmds_data, pll_freq_word, pll_freq_load})) begin
      unknown_cycles++;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, cfg_irq})) begin
      unknown_cycles++;
    end
  end

  initial begin
    skip_pix_reset = $test$plusargs("skip_pix_reset");
    if (skip_pix_reset) begin
      pix_rst_n = 1'b1;
    end

    // each reset for 64 cycles of the slowest clock
    #216;
    link_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // unknown values on the asynchronous PLL outputs count from the start
    if ($isunknown({pll_freq_word, pll_freq_load})) begin
      unknown_cycles++;
    end

    #100 pll_lock = 1'b1;
    #2000;
    if (unknown_cycles == 0) begin
      $display("RESET_X PASS: no control output unknown after reset");
    end else begin
      $display("RESET_X FAIL: %0d clock cycles with an unknown control output", unknown_cycles);
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
