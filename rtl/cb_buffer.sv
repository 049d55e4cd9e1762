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

  // Flip-flop implementation. Every row is read through the two multiplexer
  // levels on every cycle, so the read enable, which the register-file
  // implementation needs, is not used here.

  // addresses are {bank, row} with row 0 to 14
  localparam int BANKS = 16;
  localparam int BANK_ROWS = 15;

  logic [63:0] bank_data [BANKS];
  logic [3:0]  rd_bank;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [63:0] row_data [BANK_ROWS];
    logic [63:0] picked;

    for (genvar row = 0; row < BANK_ROWS; row++) begin : g_row
      logic        row_clk;
      logic [63:0] data;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (wr_en && wr_addr == {4'(bank), 4'(row)}),
        .test_enable(scan_en),
        .gated_clk  (row_clk)
      );

      always_ff @(posedge row_clk) begin
        data <= wr_data;
      end

      assign row_data[row] = data;
    end

    // first level, 15 to 1 within the bank
    always_comb begin
      picked = '0;
      for (int row = 0; row < BANK_ROWS; row++) begin
        picked = picked | (row_data[row] & {64{rd_addr[3:0] == 4'(row)}});
      end
    end

    always_ff @(posedge clk) begin
      bank_data[bank] <= picked;
    end
  end

  // second level, 16 to 1 across the banks
  always_ff @(posedge clk) begin
    rd_bank <= rd_addr[7:4];
    rd_data <= bank_data[rd_bank];
  end

endmodule
