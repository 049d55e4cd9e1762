module cdc_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  input  logic             src_send,
  output logic             src_busy,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_update
);

  logic             src_req;
  logic             src_ack;
  logic             src_idle;
  logic             src_take;
  logic [WIDTH-1:0] src_hold;
  logic             dst_req;
  logic             dst_idle;
  logic             dst_take;

  // source side
  assign src_busy = src_req | src_ack;
  assign src_take = src_send & ~src_busy;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_req <= 1'b0;
    end else if (src_take) begin
      src_req <= 1'b1;
    end else if (src_ack) begin
      src_req <= 1'b0;
    end
  end

  // The held word has no reset, so that a source reset cannot change it
  // while the destination may still be capturing it.
  always_ff @(posedge src_clk) begin
    if (src_rst_n && src_take) begin
      src_hold <= src_data;
    end
  end

  // The acknowledge crosses as its inverse, so that the synchronizer's
  // reset value reads as acknowledged and a source leaving reset waits
  // until it sees the destination idle.
  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_idle),
    .q     (src_idle)
  );

  assign src_ack = ~src_idle;

  // destination side
  sync_2ff #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_req),
    .q     (dst_req)
  );

  assign dst_take = dst_req & dst_idle;

  // The destination acknowledges (dst_idle low) while in reset. A waiting
  // source then drops its request and stays busy until the reset has ended.
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_idle   <= 1'b0;
      dst_update <= 1'b0;
    end else begin
      dst_idle   <= ~dst_req;
      dst_update <= dst_take;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_data <= '0;
    end else if (dst_take) begin
      dst_data <= src_hold;
    end
  end

endmodule
