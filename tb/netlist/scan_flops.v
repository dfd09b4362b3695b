// ==============================================================================
// scan_flops.v : scan flop models for two-state netlist runs
// ==============================================================================
// The kit's SDFH models build in Verilator, but their flop primitive updates
// at once, so a flop whose SI comes from a flop on the same clock takes the
// new value and the chain shifts through. These models store with a
// nonblocking assignment, which keeps each stage one clock apart.

`timescale 1ns/10ps

`define SCAN_FLOP(name) \
module name ( \
  output reg QN, \
  input      D, \
  input      SE, \
  input      SI, \
  input      CLK \
); \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`undef SCAN_FLOP
