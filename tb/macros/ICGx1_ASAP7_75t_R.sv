// -----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.sv  clock gate model for the simulator runs
// -----------------------------------------------------------------------------

// The kit's model of this cell takes its inputs through timing-check delayed
// signals, which a simulator without timing checks leaves undriven. The latch
// is open while CLK is low and holds ENA or SE through the high phase.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
