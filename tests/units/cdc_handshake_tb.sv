`timescale 1ns / 1ps

module cdc_handshake_tb;

  logic        src_clk = 1'b0;
  logic        dst_clk = 1'b0;
  logic        src_rst_n = 1'b0;
  logic        dst_rst_n = 1'b0;
  logic [31:0] src_data = '0;
  logic        src_send = 1'b0;
  logic        src_busy;
  logic [31:0] dst_data;
  logic        dst_update;

  cdc_handshake #(
    .WIDTH (32)
  ) dut (.*);

  always #1.0 src_clk = ~src_clk;
  always #1.6835 dst_clk = ~dst_clk;

  int          errors = 0;
  int          sent = 0;
  int          delivered = 0;
  int          last_index = -1;
  bit          reset_seen = 1'b0;
  logic [31:0] words [$];

  task automatic fail(input string text);
    errors++;
    $display("error at %0t: %s", $time, text);
  endtask

  // source: a new word whenever the wrapper is free
  always @(posedge src_clk) begin
    if (src_send && !src_busy && src_rst_n) begin
      words.push_back(src_data);
      sent++;
    end
    #0.1;
    src_send = src_rst_n && ($urandom_range(3) != 0);
    src_data = $urandom;
  end

  // Every update must carry a word that was sent after the last one taken.
  // Words abandoned by a reset may be missing, none may repeat.
  always @(posedge dst_clk) begin
    if (dst_rst_n && dst_update) begin
      int found;
      found = -1;
      for (int i = last_index + 1; i < words.size(); i++) begin
        if (found < 0 && words[i] == dst_data) begin
          found = i;
        end
      end
      if (found < 0) begin
        fail($sformatf("update %h was not sent or came twice", dst_data));
      end else begin
        if (found != last_index + 1 && !reset_seen) begin
          fail("a word was skipped without a reset");
        end
        last_index = found;
        delivered++;
      end
    end
  end

  initial begin
    repeat (70) @(posedge dst_clk);
    #0.1 src_rst_n = 1'b1;
    dst_rst_n = 1'b1;
    repeat (3000) @(posedge src_clk);
    if (delivered < 200) fail("too few transfers");

    // destination reset alone: the source must stay busy and nothing arrives
    reset_seen = 1'b1;
    @(posedge dst_clk);
    #0.1 dst_rst_n = 1'b0;
    repeat (6) @(posedge src_clk);
    repeat (64) begin
      @(posedge dst_clk);
      if (dst_update) fail("update in destination reset");
    end
    if (!src_busy) fail("source free while the destination is in reset");
    @(posedge dst_clk);
    #0.1 dst_rst_n = 1'b1;
    repeat (2000) @(posedge src_clk);

    // source reset alone, repeated at different points of a transfer
    for (int shift = 0; shift < 12; shift++) begin
      repeat (40 + shift) @(posedge src_clk);
      #0.1 src_rst_n = 1'b0;
      repeat (64) @(posedge dst_clk);
      @(posedge src_clk);
      #0.1 src_rst_n = 1'b1;
    end

    // destination reset at different points
    for (int shift = 0; shift < 12; shift++) begin
      repeat (40 + shift) @(posedge dst_clk);
      #0.1 dst_rst_n = 1'b0;
      repeat (64) @(posedge dst_clk);
      #0.1 dst_rst_n = 1'b1;
    end

    repeat (2000) @(posedge src_clk);
    if (last_index != words.size() - 1 && last_index != words.size() - 2) fail("last words not delivered");
    if (errors == 0) begin
      $display("cdc_handshake_tb: %0d sent, %0d delivered", sent, delivered);
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
