// Behavioural model of the kit's integrated clock gate, for the project's own
// proofs: the enable (ENA or SE) passes a latch that is open while CLK is low,
// and the gated clock is CLK and the latched enable. Written here, since the
// kit's model is built on a primitive that the proof's reader does not take.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_q;

  always_latch begin
    if (!CLK) enable_q = ENA | SE;
  end

  assign GCLK = CLK & enable_q;

endmodule
