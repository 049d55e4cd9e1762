module cb_buffer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data
);

  // Register-file implementation, for the derivative weywot_ftc_rf.
  //
  // Addresses are {bank, row} codes of 16 banks of 15 rows. Banks 0 to 7
  // (address bit 7 low) stand in the lower register file and banks 8 to 15
  // in the upper one, each addressed by bits 6:0, so rows 15, 31, ... of each
  // macro stay unused. Each macro is written and read only in a cycle that
  // enables it, and its clock pins are gated by those enables (lb_ram), so
  // both gates stay closed after reset until the first access.
  //
  // Latency is that of the flip-flop implementation, two cycles from the read
  // address to rd_data: the macro's own input register takes the read
  // address at the first edge, and its output is registered once here at
  // the second.
  //
  // The corrector never reads, with rd_en, the row that it writes in the
  // same cycle (its assertion buffer_collision); the register files' model
  // checks the same at RTL and gate level.
  logic [63:0] half_data [2];
  logic        rd_upper;

  lb_ram u_ram_lower (
    .wclk       (clk),
    .we         (wr_en && !wr_addr[7]),
    .waddr      (wr_addr[6:0]),
    .wdata      (wr_data),
    .rclk       (clk),
    .re         (rd_en && !rd_addr[7]),
    .raddr      (rd_addr[6:0]),
    .rdata      (half_data[0]),
    .test_enable(scan_en)
  );

  lb_ram u_ram_upper (
    .wclk       (clk),
    .we         (wr_en && wr_addr[7]),
    .waddr      (wr_addr[6:0]),
    .wdata      (wr_data),
    .rclk       (clk),
    .re         (rd_en && rd_addr[7]),
    .raddr      (rd_addr[6:0]),
    .rdata      (half_data[1]),
    .test_enable(scan_en)
  );

  always_ff @(posedge clk) begin
    rd_upper <= rd_addr[7];
    rd_data <= half_data[rd_upper];
  end

endmodule
