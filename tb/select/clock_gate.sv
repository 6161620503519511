// Behavioural model of the kit's clock gate, for the select assertion's own Verilator build of the
// bench: the kit's model is a gate-level primitive netlist whose whole library takes minutes to build.
// The latch is open while the clock is low and holds the enable through the high phase.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
  logic enable;
  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end
  assign GCLK = CLK & enable;
endmodule
