`timescale 1ns / 1ps

module axi_regs_tb;

  logic        clk;
  logic        rst_n = 1'b0;

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;
  logic        irq;

  logic        video_en;
  logic        scramble_en;
  logic        steer_en;
  logic        island_en;
  logic        mute_en;
  logic [12:1] h_active;
  logic [11:1] h_front;
  logic [11:1] h_sync;
  logic [11:1] h_back;
  logic [11:0] v_active;
  logic [11:0] v_front;
  logic [11:0] v_sync;
  logic [11:0] v_back;
  logic [23:0] nominal_word;
  logic [12:0] set_point;
  logic [3:0]  p_shift;
  logic [3:0]  i_shift;
  logic        config_send;
  logic        config_busy;

  logic        link_up = 1'b1;
  logic        pix_up = 1'b1;
  logic        link_update = 1'b0;
  logic [6:0]  link_changed = '0;
  logic        pix_update = 1'b0;
  logic [3:0]  pix_changed = '0;
  logic        pll_lock_now = 1'b0;

  int          errors = 0;
  int          sends;
  int          busy_left;
  int          sends_before;
  logic [12:1] sent_h_active;
  logic [31:0] value;
  logic [1:0]  resp;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  axi_regs dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .s_axi_awaddr        (awaddr[11:2]),
    .s_axi_awvalid       (awvalid),
    .s_axi_awready       (awready),
    .s_axi_wdata         (wdata[23:0]),
    .s_axi_wstrb         (wstrb[2:0]),
    .s_axi_wvalid        (wvalid),
    .s_axi_wready        (wready),
    .s_axi_bresp         (bresp),
    .s_axi_bvalid        (bvalid),
    .s_axi_bready        (bready),
    .s_axi_araddr        (araddr[11:2]),
    .s_axi_arvalid       (arvalid),
    .s_axi_arready       (arready),
    .s_axi_rdata         (rdata),
    .s_axi_rresp         (rresp),
    .s_axi_rvalid        (rvalid),
    .s_axi_rready        (rready),
    .cfg_irq             (irq),
    .video_en            (video_en),
    .scramble_en         (scramble_en),
    .steer_en            (steer_en),
    .island_en           (island_en),
    .mute_en             (mute_en),
    .h_active            (h_active),
    .h_front             (h_front),
    .h_sync              (h_sync),
    .h_back              (h_back),
    .v_active            (v_active),
    .v_front             (v_front),
    .v_sync              (v_sync),
    .v_back              (v_back),
    .nominal_word        (nominal_word),
    .set_point           (set_point),
    .p_shift             (p_shift),
    .i_shift             (i_shift),
    .config_send         (config_send),
    .config_busy         (config_busy),
    .link_up             (link_up),
    .pix_up              (pix_up),
    .link_update         (link_update),
    .lane_locked         (4'b1010),
    .aligned             (1'b1),
    .line_length         (16'd11520),
    .frame_lines         (12'd2250),
    .corrected_count     (16'h1234),
    .uncorrectable_count (16'd2),
    .align_loss_count    (16'd3),
    .pkt_error_count     (16'd4),
    .island_drop_count   (16'd5),
    .overflow_count      (16'd6),
    .hdr_error_count     (16'd7),
    .link_changed        (link_changed),
    .pix_update          (pix_update),
    .pix_changed         (pix_changed),
    .muted               (1'b0),
    .raster_running      (1'b0),
    .pll_locked          (1'b1),
    .pll_lock_now        (pll_lock_now),
    .tmds_ready          (1'b0),
    .pll_word            (24'h4A4123),
    .fill                (13'd4100),
    .underrun_count      (15'd4),
    .realign_count       (16'd9),
    .skipped_count       (16'd10),
    .late_island_count   (16'hBEEF)
  );

  // handshake stand-in, busy for six cycles a transfer
  always @(posedge clk) begin
    if (!rst_n) begin
      busy_left <= 0;
    end else if (config_send && !config_busy) begin
      busy_left     <= 6;
      sends         <= sends + 1;
      sent_h_active <= h_active;
    end else if (busy_left > 0) begin
      busy_left <= busy_left - 1;
    end
  end

  assign config_busy = busy_left > 0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("FAIL %s: got %h, want %h", what, got, want);
      errors++;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Every stimulus changes just after a falling edge, and ready is looked at
  // there too, so a handshake completes at the following rising edge.
  task automatic offer_address(input logic [11:0] addr);
    awaddr  = addr;
    awvalid = 1'b1;
    while (!awready) @(negedge clk);
    @(negedge clk);
    awvalid = 1'b0;
  endtask

  task automatic offer_data(input logic [31:0] data, input logic [3:0] strb);
    wdata  = data;
    wstrb  = strb;
    wvalid = 1'b1;
    while (!wready) @(negedge clk);
    @(negedge clk);
    wvalid = 1'b0;
  endtask

  // order 0 offers address and data together, 1 address first, 2 data first
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int order, output logic [1:0] response);
    int cycles;
    bready = 1'b1;
    case (order)
      1: begin
        offer_address(addr);
        wait_cycles(2);
        offer_data(data, strb);
      end
      2: begin
        offer_data(data, strb);
        wait_cycles(2);
        offer_address(addr);
      end
      default: begin
        fork
          offer_address(addr);
          offer_data(data, strb);
        join
      end
    endcase
    cycles = 1;
    while (!bvalid) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles > 4) begin
      $display("FAIL write %h answered after %0d cycles", addr, cycles);
      errors++;
    end
    response = bresp;
    @(negedge clk);
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] response);
    int cycles;
    araddr  = addr;
    arvalid = 1'b1;
    rready  = 1'b1;
    while (!arready) @(negedge clk);
    @(negedge clk);
    arvalid = 1'b0;
    cycles  = 1;
    while (!rvalid) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles > 4) begin
      $display("FAIL read %h answered after %0d cycles", addr, cycles);
      errors++;
    end
    data     = rdata;
    response = rresp;
    @(negedge clk);
    rready = 1'b0;
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] want, input logic [1:0] want_resp);
    axi_read(addr, value, resp);
    check($sformatf("read %h", addr), value, want);
    check($sformatf("rresp %h", addr), {30'h0, resp}, {30'h0, want_resp});
  endtask

  task automatic write_check(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input int order, input logic [1:0] want_resp);
    axi_write(addr, data, strb, order, resp);
    check($sformatf("bresp %h", addr), {30'h0, resp}, {30'h0, want_resp});
  endtask

  initial begin
    sends = 0;

    // offered during reset, must wait
    wait_cycles(4);
    araddr  = 12'h000;
    arvalid = 1'b1;
    wait_cycles(4);
    check("ready in reset", {29'h0, awready, wready, arready}, 32'h0);
    check("irq in reset", {31'h0, irq}, 32'h0);
    rst_n = 1'b1;
    begin : reset_exit
      int cycles;
      cycles = 0;
      while (!arready) begin
        @(negedge clk);
        cycles++;
      end
      if (cycles > 2) begin
        $display("FAIL arready %0d cycles after reset", cycles);
        errors++;
      end
    end
    @(negedge clk);
    arvalid = 1'b0;
    rready  = 1'b1;
    while (!rvalid) @(negedge clk);
    check("ID after reset", rdata, 32'h5746_5443);
    @(negedge clk);
    rready = 1'b0;

    // defaults
    read_check(12'h004, 32'h0000_000D, 2'b00);
    read_check(12'h00C, 32'h0, 2'b00);
    read_check(12'h010, 32'h0, 2'b00);
    read_check(12'h020, 32'd3840, 2'b00);
    read_check(12'h024, 32'd176, 2'b00);
    read_check(12'h028, 32'd88, 2'b00);
    read_check(12'h02C, 32'd296, 2'b00);
    read_check(12'h030, 32'd2160, 2'b00);
    read_check(12'h034, 32'd8, 2'b00);
    read_check(12'h038, 32'd10, 2'b00);
    read_check(12'h03C, 32'd72, 2'b00);
    read_check(12'h040, 32'h4A_4000, 2'b00);
    read_check(12'h044, 32'd4096, 2'b00);
    read_check(12'h048, 32'h0000_0804, 2'b00);
    read_check(12'h050, 32'h4A_4123, 2'b00);
    read_check(12'h054, 32'd4100, 2'b00);
    read_check(12'h058, 32'd11520, 2'b00);
    read_check(12'h05C, 32'd2250, 2'b00);
    read_check(12'h080, 32'h1234, 2'b00);
    read_check(12'h098, 32'd8, 2'b00);
    read_check(12'h0A4, 32'hBEEF, 2'b00);
    read_check(12'h0A8, 32'd7, 2'b00);
    read_check(12'h003, 32'h5746_5443, 2'b00);
    read_check(12'h014, 32'h0, 2'b11);
    read_check(12'h04C, 32'h0, 2'b11);
    read_check(12'h0AC, 32'h0, 2'b11);
    read_check(12'hFFC, 32'h0, 2'b11);
    check("first configuration sent", {31'h0, sends > 0}, 32'h1);
    wait_cycles(8);
    read_check(12'h008, 32'h0000_015A, 2'b00);

    // writes in each order, strobes, read-only and unmapped
    write_check(12'h040, 32'h0048_1234, 4'b1111, 0, 2'b00);
    read_check(12'h040, 32'h48_1234, 2'b00);
    write_check(12'h040, 32'hFFAA_BBCC, 4'b0010, 1, 2'b00);
    read_check(12'h040, 32'h48_BB34, 2'b00);
    write_check(12'h040, 32'h004A_4000, 4'b0111, 2, 2'b00);
    read_check(12'h040, 32'h4A_4000, 2'b00);
    write_check(12'h000, 32'h0, 4'b1111, 0, 2'b00);
    read_check(12'h000, 32'h5746_5443, 2'b00);
    write_check(12'h080, 32'h0, 4'b1111, 1, 2'b00);
    write_check(12'h018, 32'hFFFF_FFFF, 4'b1111, 2, 2'b11);
    write_check(12'h020, 32'd1921, 4'b1111, 0, 2'b00);
    read_check(12'h020, 32'd1920, 2'b00);
    check("h_active output", {19'h0, h_active, 1'b0}, 32'd1920);
    wait_cycles(16);
    check("timing change sent", {19'h0, sent_h_active, 1'b0}, 32'd1920);
    read_check(12'h008, 32'h0000_015A, 2'b00);

    // read and write accepted together: the read sees the old value
    awaddr  = 12'h024;
    wdata   = 32'd200;
    wstrb   = 4'b1111;
    araddr  = 12'h024;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    arvalid = 1'b1;
    @(negedge clk);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    rready  = 1'b1;
    bready  = 1'b1;
    while (!rvalid) @(negedge clk);
    check("read beside write", rdata, 32'd176);
    wait_cycles(3);
    rready = 1'b0;
    bready = 1'b0;
    read_check(12'h024, 32'd200, 2'b00);

    // response held until taken
    write_check(12'h034, 32'd9, 4'b0001, 0, 2'b00);
    araddr  = 12'h034;
    arvalid = 1'b1;
    @(negedge clk);
    arvalid = 1'b0;
    wait_cycles(10);
    check("rvalid held", {31'h0, rvalid}, 32'h1);
    check("rdata held", rdata, 32'd9);
    rready = 1'b1;
    wait_cycles(1);
    rready = 1'b0;
    check("rvalid dropped", {31'h0, rvalid}, 32'h0);

    // interrupt status and enable
    link_changed = 7'b100_0001;
    link_update  = 1'b1;
    wait_cycles(1);
    link_update  = 1'b0;
    pix_changed  = 4'b1000;
    pix_update   = 1'b1;
    wait_cycles(1);
    pix_update   = 1'b0;
    read_check(12'h00C, 32'h0000_0601, 2'b00);
    check("irq disabled", {31'h0, irq}, 32'h0);
    write_check(12'h010, 32'h0000_0200, 4'b1111, 0, 2'b00);
    check("irq enabled", {31'h0, irq}, 32'h1);
    write_check(12'h00C, 32'h0000_0001, 4'b0001, 0, 2'b00);
    read_check(12'h00C, 32'h0000_0600, 2'b00);
    check("irq still set", {31'h0, irq}, 32'h1);
    write_check(12'h00C, 32'h0000_0200, 4'b0001, 0, 2'b00);
    read_check(12'h00C, 32'h0000_0600, 2'b00);
    write_check(12'h00C, 32'h0000_0200, 4'b0010, 0, 2'b00);
    read_check(12'h00C, 32'h0000_0400, 2'b00);
    check("irq cleared", {31'h0, irq}, 32'h0);

    // a set in the cycle of the clear wins
    awaddr  = 12'h00C;
    wdata   = 32'h0000_0400;
    wstrb   = 4'b1111;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    bready  = 1'b1;
    @(negedge clk);
    awvalid      = 1'b0;
    wvalid       = 1'b0;
    link_changed = 7'b100_0000;
    link_update  = 1'b1;
    @(negedge clk);
    link_update = 1'b0;
    wait_cycles(3);
    bready = 1'b0;
    read_check(12'h00C, 32'h0000_0400, 2'b00);

    // resend after a pix reset and after a link reset
    wait_cycles(10);
    sends_before = sends;
    pix_up       = 1'b0;
    wait_cycles(20);
    read_check(12'h008, 32'h0000_005A, 2'b00);
    pix_up = 1'b1;
    wait_cycles(20);
    check("resent after pix reset", {31'h0, sends > sends_before}, 32'h1);
    read_check(12'h008, 32'h0000_015A, 2'b00);
    sends_before = sends;
    link_up      = 1'b0;
    wait_cycles(20);
    check("nothing sent in link reset", sends, sends_before);
    link_up      = 1'b1;
    wait_cycles(20);
    check("resent after link reset", sends, sends_before + 1);

    // write offered in reset is taken within four cycles of its end
    rst_n   = 1'b0;
    awaddr  = 12'h010;
    wdata   = 32'h0000_0001;
    wstrb   = 4'b1111;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    wait_cycles(4);
    check("irq after reset", {31'h0, irq}, 32'h0);
    rst_n = 1'b1;
    begin : write_after_reset
      int cycles;
      cycles = 0;
      while (!(awready && wready)) begin
        @(negedge clk);
        cycles++;
      end
      if (cycles > 2) begin
        $display("FAIL awready %0d cycles after reset", cycles);
        errors++;
      end
    end
    @(negedge clk);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b1;
    while (!bvalid) @(negedge clk);
    @(negedge clk);
    bready = 1'b0;
    read_check(12'h010, 32'h0000_0001, 2'b00);
    read_check(12'h024, 32'd176, 2'b00);

    // reset asserted between edges while a read and a write are offered
    wait_cycles(2);
    check("idle before reset", {29'h0, awready, wready, arready}, 32'h7);
    araddr  = 12'h020;
    awaddr  = 12'h024;
    wdata   = 32'd48;
    wstrb   = 4'b1111;
    arvalid = 1'b1;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    rready  = 1'b1;
    bready  = 1'b1;
    #0.6;
    rst_n = 1'b0;
    #0.1;
    check("ready at reset", {29'h0, awready, wready, arready}, 32'h0);

    // a master completes whatever handshake it sees at the next edge
    begin : first_reset_edge
      logic [2:0] ready_seen;
      ready_seen = {awready, wready, arready};
      @(posedge clk);
      #0.1;
      if (ready_seen[2]) awvalid = 1'b0;
      if (ready_seen[1]) wvalid = 1'b0;
      if (ready_seen[0]) arvalid = 1'b0;
    end
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge clk);
      if ({awready, wready, arready, bvalid, rvalid, irq} !== 6'b0) begin
        $display("FAIL port not held at 0 in reset cycle %0d", cycle);
        errors++;
      end
    end
    rst_n = 1'b1;
    begin : taken_after_reset
      int          cycles;
      bit          read_done;
      bit          write_done;
      logic [31:0] read_data;
      cycles     = 0;
      read_done  = 1'b0;
      write_done = 1'b0;
      while ((arvalid || awvalid || wvalid) && cycles < 8) begin
        logic read_now;
        logic address_now;
        logic data_now;
        read_now    = arvalid && arready;
        address_now = awvalid && awready;
        data_now    = wvalid && wready;
        @(negedge clk);
        cycles++;
        if (read_now) arvalid = 1'b0;
        if (address_now) awvalid = 1'b0;
        if (data_now) wvalid = 1'b0;
      end
      if (arvalid || awvalid || wvalid || cycles > 2) begin
        $display("FAIL requests offered in reset taken %0d cycles after it", cycles);
        errors++;
      end
      cycles = 0;
      while (!(read_done && write_done) && cycles < 8) begin
        if (rvalid && !read_done) read_data = rdata;
        read_done  |= rvalid;
        write_done |= bvalid;
        @(negedge clk);
        cycles++;
      end
      if (!read_done || !write_done) begin
        $display("FAIL requests offered in reset not answered (read %0d, write %0d)", read_done, write_done);
        errors++;
      end
      check("read offered in reset", read_data, 32'd3840);
      rready = 1'b0;
      bready = 1'b0;
    end
    read_check(12'h024, 32'd48, 2'b00);

    // a pending response and the lock-loss interrupt drop at once with the reset
    pll_lock_now = 1'b1;
    write_check(12'h010, 32'h0000_0800, 4'b1111, 0, 2'b00);
    pll_lock_now = 1'b0;
    wait_cycles(2);
    check("lock-loss irq", {31'h0, irq}, 32'h1);
    fork
      offer_address(12'h02C);
      offer_data(32'd64, 4'b0001);
      begin
        araddr  = 12'h000;
        arvalid = 1'b1;
        while (!arready) @(negedge clk);
        @(negedge clk);
        arvalid = 1'b0;
      end
    join
    wait_cycles(4);
    check("responses held", {30'h0, bvalid, rvalid}, 32'h3);
    #0.8;
    rst_n = 1'b0;
    #0.1;
    check("responses at reset", {30'h0, bvalid, rvalid}, 32'h0);
    check("irq at reset", {31'h0, irq}, 32'h0);
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(4);
    check("nothing answered after reset", {30'h0, bvalid, rvalid}, 32'h0);
    check("irq after reset", {31'h0, irq}, 32'h0);
    read_check(12'h02C, 32'd296, 2'b00);

    if (errors == 0) begin
      $display("PASS axi_regs_tb");
    end else begin
      $display("FAIL axi_regs_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
