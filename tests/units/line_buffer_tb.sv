`timescale 1ns / 1ps

module line_buffer_tb;

  logic        wr_clk = 1'b0;
  logic        rd_clk = 1'b0;
  logic        wr_rst_n = 1'b0;
  logic        rd_rst_n = 1'b0;
  logic        wr_en = 1'b0;
  logic [63:0] wr_data = '0;
  logic [10:0] wr_addr;
  logic        wr_full;
  logic        link_discard;
  logic        rd_req = 1'b0;
  logic        rd_skip = 1'b0;
  logic [10:0] rd_addr;
  logic [10:0] rd_avail;
  logic [63:0] rd_data;
  logic        rd_data_valid;
  logic        pix_discard;
  logic        scan_en = 1'b0;

  line_buffer dut (.*);

  // unrelated clocks, link at 1 GHz and pix near 297 MHz
  always #0.5 wr_clk = ~wr_clk;
  always #1.6835 rd_clk = ~rd_clk;

  logic [63:0] model [$];
  logic [63:0] pending [$];
  int          errors = 0;
  int          reads = 0;
  int          skips = 0;
  int          writes = 0;
  int          write_rate = 70;
  int          read_rate = 90;
  int          wr_reset_age = 0;
  bit          write_on = 1'b0;
  bit          read_on = 1'b0;
  logic [31:0] serial = 0;

  task automatic fail(input string text);
    errors++;
    $display("error at %0t: %s", $time, text);
  endtask

  // writer and model, link domain
  always @(posedge wr_clk) begin
    #0.1;
    wr_en = write_on && wr_rst_n && ($urandom_range(99) < write_rate);
    wr_data = {serial, ~serial};
    if (wr_en && !wr_full) begin
      model.push_back(wr_data);
      serial++;
      writes++;
    end
    wr_reset_age = wr_rst_n ? 0 : wr_reset_age + 1;
    if (wr_reset_age > 1 && wr_full !== 1'b1) begin
      fail("wr_full low in write reset");
    end
  end

  // the buffer is emptied when either side sees the other in reset
  always @(posedge link_discard) begin
    if (wr_rst_n) begin
      model.delete();
    end
  end

  always @(posedge pix_discard) begin
    model.delete();
  end

  // reader and checker, pix domain
  always @(posedge rd_clk) begin
    #0.1;
    if (rd_data_valid) begin
      if (pending.size() == 0) begin
        fail("rd_data_valid without a request");
      end else if (rd_data !== pending[0]) begin
        fail($sformatf("read %h, expected %h", rd_data, pending[0]));
        void'(pending.pop_front());
      end else begin
        void'(pending.pop_front());
      end
    end
    if (!rd_rst_n || pix_discard) begin
      pending.delete();
    end
    rd_req = 1'b0;
    rd_skip = 1'b0;
    if (read_on && rd_rst_n && ($urandom_range(99) < read_rate)) begin
      if ($urandom_range(9) == 0) begin
        rd_skip = 1'b1;
      end else begin
        rd_req = 1'b1;
      end
    end
    if ((rd_req || rd_skip) && rd_avail != 0) begin
      if (model.size() == 0) begin
        fail("word available with an empty model");
      end else if (rd_req) begin
        pending.push_back(model.pop_front());
        reads++;
      end else begin
        void'(model.pop_front());
        skips++;
      end
    end
  end

  task automatic link_cycles(input int count);
    repeat (count) @(posedge wr_clk);
  endtask

  task automatic pix_cycles(input int count);
    repeat (count) @(posedge rd_clk);
  endtask

  task automatic settle();
    write_on = 1'b0;
    read_on = 1'b0;
    pix_cycles(12);
    if (rd_avail != 11'(model.size())) begin
      fail($sformatf("rd_avail %0d with %0d words held", rd_avail, model.size()));
    end
  endtask

  initial begin
    link_cycles(4);
    pix_cycles(70);
    @(posedge wr_clk);
    #0.1 wr_rst_n = 1'b1;
    @(posedge rd_clk);
    #0.1 rd_rst_n = 1'b1;
    pix_cycles(8);

    // streaming with both sides active
    write_on = 1'b1;
    read_on = 1'b1;
    write_rate = 25;
    link_cycles(20000);
    settle();

    // fill with the reader stopped
    write_on = 1'b1;
    write_rate = 80;
    link_cycles(3000);
    settle();
    if (!wr_full) fail("not full with the reader stopped");
    if (model.size() != 1024) fail($sformatf("full at %0d words", model.size()));
    if (rd_avail != 11'd1024) fail($sformatf("rd_avail %0d when full", rd_avail));

    // drain to empty
    read_on = 1'b1;
    read_rate = 100;
    pix_cycles(1200);
    settle();
    if (rd_avail != 0 || model.size() != 0) fail("not empty after the drain");
    if (wr_addr != rd_addr) fail("pointers differ when empty");

    // pix reset alone, in mid traffic, for 64 pix cycles
    write_on = 1'b1;
    read_on = 1'b1;
    write_rate = 30;
    read_rate = 90;
    link_cycles(3000);
    @(posedge rd_clk);
    #0.1 rd_rst_n = 1'b0;
    pix_cycles(8);
    if (!link_discard || !wr_full || wr_addr != 0) fail("link side not discarding in pix reset");
    pix_cycles(56);
    @(posedge rd_clk);
    #0.1 rd_rst_n = 1'b1;
    link_cycles(6000);
    settle();
    if (link_discard) fail("link_discard stuck");

    // link reset alone, in mid traffic
    write_on = 1'b1;
    read_on = 1'b1;
    link_cycles(3000);
    @(posedge wr_clk);
    #0.1 wr_rst_n = 1'b0;
    pix_cycles(8);
    if (!pix_discard || rd_avail != 0 || rd_addr != 0) fail("pix side not discarding in link reset");
    pix_cycles(56);
    @(posedge wr_clk);
    #0.1 wr_rst_n = 1'b1;
    link_cycles(6000);
    settle();
    if (pix_discard) fail("pix_discard stuck");

    // both resets together
    write_on = 1'b1;
    read_on = 1'b1;
    link_cycles(2000);
    @(posedge wr_clk);
    #0.1 wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    pix_cycles(64);
    @(posedge rd_clk);
    #0.1 rd_rst_n = 1'b1;
    wr_rst_n = 1'b1;
    link_cycles(6000);
    settle();

    if (writes < 10000 || reads < 5000 || skips < 200) fail("too little traffic");
    if (errors == 0) begin
      $display("line_buffer_tb: %0d writes, %0d reads, %0d skips", writes, reads, skips);
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
