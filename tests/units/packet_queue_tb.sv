`timescale 1ns / 1ps

module packet_queue_tb;

  logic        wr_clk = 1'b0;
  logic        rd_clk = 1'b0;
  logic        wr_rst_n = 1'b0;
  logic        rd_rst_n = 1'b0;
  logic        wr_en = 1'b0;
  logic [63:0] wr_data = '0;
  logic [6:0]  wr_used;
  logic        link_discard;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        rd_pop = 1'b0;
  logic        rd_full;
  logic        pix_discard;
  logic        scan_en = 1'b0;

  packet_queue dut (.*);

  always #0.5 wr_clk = ~wr_clk;
  always #1.6835 rd_clk = ~rd_clk;

  logic [63:0] model [$];
  int          errors = 0;
  int          pops = 0;
  int          writes = 0;
  int          write_rate = 30;
  int          pop_rate = 50;
  int          wr_reset_age = 0;
  bit          write_on = 1'b0;
  bit          pop_on = 1'b0;
  logic [31:0] serial = 0;

  task automatic fail(input string text);
    errors++;
    $display("error at %0t: %s", $time, text);
  endtask

  // writer and model, link domain
  always @(posedge wr_clk) begin
    #0.1;
    wr_en = write_on && wr_rst_n && ($urandom_range(99) < write_rate);
    wr_data = {~serial, serial};
    if (wr_en && wr_used != 7'd64) begin
      model.push_back(wr_data);
      serial++;
      writes++;
    end
    wr_reset_age = wr_rst_n ? 0 : wr_reset_age + 1;
    if (wr_reset_age > 1 && wr_used != 7'd64) begin
      fail("queue offers room in write reset");
    end
    if (wr_used > 7'd64) begin
      fail($sformatf("wr_used %0d", wr_used));
    end
  end

  always @(posedge link_discard) begin
    if (wr_rst_n) begin
      model.delete();
    end
  end

  always @(posedge pix_discard) begin
    model.delete();
  end

  // reader, pix domain: the head is checked on every cycle it is offered
  always @(posedge rd_clk) begin
    #0.1;
    rd_pop = pop_on && rd_rst_n && ($urandom_range(99) < pop_rate);
    // the pix side sees writes late, so it may never see more records than are held
    if (rd_full && (model.size() != 64)) begin
      fail($sformatf("rd_full with %0d records held", model.size()));
    end
    if (rd_valid) begin
      if (model.size() == 0) begin
        fail("head offered with an empty model");
      end else if (rd_data !== model[0]) begin
        fail($sformatf("head %h, expected %h", rd_data, model[0]));
      end
      if (rd_pop && model.size() != 0) begin
        void'(model.pop_front());
        pops++;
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
    pop_on = 1'b0;
    pix_cycles(12);
    if (wr_used != 7'(model.size())) begin
      fail($sformatf("wr_used %0d with %0d records held", wr_used, model.size()));
    end
    if (rd_valid != (model.size() != 0)) begin
      fail("rd_valid does not follow the held records");
    end
    if (rd_full != (model.size() == 64)) begin
      fail("rd_full does not follow the held records");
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

    // streaming
    write_on = 1'b1;
    pop_on = 1'b1;
    link_cycles(20000);
    settle();

    // fill with no pops, then drain
    write_on = 1'b1;
    write_rate = 80;
    link_cycles(400);
    settle();
    if (wr_used != 7'd64 || model.size() != 64) fail($sformatf("full at %0d records", model.size()));
    pop_on = 1'b1;
    pop_rate = 100;
    pix_cycles(100);
    settle();
    if (rd_valid || wr_used != 0) fail("not empty after the drain");

    // pix reset alone, in mid traffic
    write_on = 1'b1;
    pop_on = 1'b1;
    write_rate = 30;
    pop_rate = 60;
    link_cycles(3000);
    @(posedge rd_clk);
    #0.1 rd_rst_n = 1'b0;
    pix_cycles(8);
    if (!link_discard || wr_used != 7'd64) fail("link side not discarding in pix reset");
    pix_cycles(56);
    @(posedge rd_clk);
    #0.1 rd_rst_n = 1'b1;
    link_cycles(6000);
    settle();

    // link reset alone, in mid traffic
    write_on = 1'b1;
    pop_on = 1'b1;
    link_cycles(3000);
    @(posedge wr_clk);
    #0.1 wr_rst_n = 1'b0;
    pix_cycles(8);
    if (!pix_discard || rd_valid || rd_full) fail("pix side not discarding in link reset");
    pix_cycles(56);
    @(posedge wr_clk);
    #0.1 wr_rst_n = 1'b1;
    link_cycles(6000);
    settle();

    // both together
    write_on = 1'b1;
    pop_on = 1'b1;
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

    if (writes < 5000 || pops < 5000) fail("too little traffic");
    if (errors == 0) begin
      $display("packet_queue_tb: %0d writes, %0d pops", writes, pops);
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
