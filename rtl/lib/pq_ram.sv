module pq_ram (
  input  logic        wclk,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        test_enable
);

  // Each clock pin of the register file is gated by that cycle's enable,
  // which still drives the enable pin too, so the macro never relies on the
  // gate for its function. test_enable holds both gates open in shift.
  // Reason: release 1.1's sign-off power table (specification, section
  // Power) priced every register file's clock pins at every edge, whatever
  // the enables: 32.6 of the block's 81.6 mW at the workload.
  logic wclk_gated;
  logic rclk_gated;

  clock_gate u_wclk_gate (
    .clk        (wclk),
    .enable     (we),
    .test_enable(test_enable),
    .gated_clk  (wclk_gated)
  );

  clock_gate u_rclk_gate (
    .clk        (rclk),
    .enable     (re),
    .test_enable(test_enable),
    .gated_clk  (rclk_gated)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (wclk_gated),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk_gated),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
