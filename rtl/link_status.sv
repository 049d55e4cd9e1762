module link_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [2:0]  corrected,
  input  logic        uncorrectable,
  input  logic        align_loss,
  input  logic        pkt_error,
  input  logic        block_drop,
  input  logic        island_drop,
  input  logic        overflow,
  input  logic [3:0]  hdr_error,
  input  logic        snapshot_taken,

  output logic [15:0] corrected_count,
  output logic [15:0] uncorrectable_count,
  output logic [15:0] align_loss_count,
  output logic [15:0] pkt_error_count,
  output logic [15:0] island_drop_count,
  output logic [15:0] overflow_count,
  output logic [15:0] hdr_error_count,
  output logic [6:0]  changed
);

  localparam int COUNTERS = 7;

  logic [2:0]  step [COUNTERS];
  logic [15:0] count [COUNTERS];

  // increments, in the order of the counter registers
  assign step[0] = corrected;
  assign step[1] = {2'b00, uncorrectable};
  assign step[2] = {2'b00, align_loss};
  assign step[3] = {2'b00, pkt_error} + {2'b00, block_drop};
  assign step[4] = {2'b00, island_drop};
  assign step[5] = {2'b00, overflow};
  assign step[6] = {2'b00, hdr_error[0]} + {2'b00, hdr_error[1]} + {2'b00, hdr_error[2]} + {2'b00, hdr_error[3]};

  // A change flag records that its counter moved since the snapshot that
  // the handshake took last. An event in the cycle of the take belongs to
  // the next snapshot.
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n) begin
        count[i]   <= '0;
        changed[i] <= 1'b0;
      end else begin
        count[i]   <= count[i] + 16'(step[i]);
        changed[i] <= (changed[i] & ~snapshot_taken) | (step[i] != 3'd0);
      end
    end
  end

  assign corrected_count     = count[0];
  assign uncorrectable_count = count[1];
  assign align_loss_count    = count[2];
  assign pkt_error_count     = count[3];
  assign island_drop_count   = count[4];
  assign overflow_count      = count[5];
  assign hdr_error_count     = count[6];

endmodule
