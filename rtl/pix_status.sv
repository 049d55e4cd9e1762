module pix_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        underrun,
  input  logic        realign,
  input  logic        skipped,
  input  logic        late_island,
  input  logic        snapshot_taken,
  input  logic        config_update,
  input  logic        pix_discard,

  output logic [15:1] underrun_count,
  output logic [15:0] realign_count,
  output logic [15:0] skipped_count,
  output logic [15:0] late_island_count,
  output logic [3:0]  changed,
  output logic        config_valid
);

  localparam int COUNTERS = 3;

  logic        step [COUNTERS];
  logic [15:0] count [COUNTERS];
  logic [15:1] underrun_pairs;
  logic        underrun_changed;
  logic [COUNTERS-1:0] counter_changed;
  logic        discard_q;

  assign step[0] = realign;
  assign step[1] = skipped;
  assign step[2] = late_island;

  // An underrun sends both pixels of a pair black, so UNDERRUN moves in
  // steps of two and its bit 0 is not kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underrun_pairs   <= '0;
      underrun_changed <= 1'b0;
    end else begin
      underrun_pairs   <= underrun_pairs + 15'(underrun);
      underrun_changed <= (underrun_changed & ~snapshot_taken) | underrun;
    end
  end

  // an event in the cycle of a take belongs to the next snapshot
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n) begin
        count[i]           <= '0;
        counter_changed[i] <= 1'b0;
      end else begin
        count[i]           <= count[i] + 16'(step[i]);
        counter_changed[i] <= (counter_changed[i] & ~snapshot_taken) | step[i];
      end
    end
  end

  // The flag is cleared when a link reset is first seen, not for as long as
  // it lasts. The configuration that the register file sends after that
  // reset can arrive before this domain sees the reset end, and must not be
  // lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_q    <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      discard_q    <= pix_discard;
      config_valid <= config_update | (config_valid & ~(pix_discard & ~discard_q));
    end
  end

  assign changed           = {counter_changed, underrun_changed};
  assign underrun_count    = underrun_pairs;
  assign realign_count     = count[0];
  assign skipped_count     = count[1];
  assign late_island_count = count[2];

endmodule
