// Two register-file wrappers, as frozen and mutated, on the same free inputs:
// both clocks and test_enable included. The only output of the wrapper is
// its read data, and the miter fails when the two differ.
module wclk_gate_miter (
  input  logic        wclk,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        re,
  input  logic [6:0]  raddr,
  input  logic        test_enable
);

  logic [63:0] frozen_rdata, mutant_rdata;

  lb_ram_frozen frozen (
    .wclk (wclk), .we (we), .waddr (waddr), .wdata (wdata), .rclk (rclk), .re (re), .raddr (raddr),
    .rdata (frozen_rdata), .test_enable (test_enable)
  );

  lb_ram_mutant mutant (
    .wclk (wclk), .we (we), .waddr (waddr), .wdata (wdata), .rclk (rclk), .re (re), .raddr (raddr),
    .rdata (mutant_rdata), .test_enable (test_enable)
  );

  always_comb begin
    equal_read_data: assert (frozen_rdata == mutant_rdata);
  end

endmodule
