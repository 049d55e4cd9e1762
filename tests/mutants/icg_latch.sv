// Behaviour of the kit's integrated clock gate (ICGx1_ASAP7_75t_R) for the
// register-file wrapper proof: a latch that is open while the clock is low
// and takes the enable or the test enable, and a gated clock that is the
// clock AND the latch. Written for the proof, not taken from the kit.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q <= ENA | SE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule
