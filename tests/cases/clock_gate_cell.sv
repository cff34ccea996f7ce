// Behavioural model of the kit's integrated clock gate sg13g2_slgcp_1 for RTL simulation of the
// array testbench (scripts/array_tb.sh), written from the statetable of its Liberty cell
// (latch_posedge_precontrol): the latch is open while CLK is low and holds GATE | SCE, and
// GCLK = CLK & latch. Written for this project; it is not a copy of the kit's own model.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
