// ============================================================================
// asap7_icg.v  Clock gate models for netlist simulation
// ============================================================================

// The enable is caught by a latch that is open while the clock is low, and
// the test enable forces the gate open. The Liberty views give no function
// for these cells, and the kit's Verilog models cover the RVT flavour only.
`define SF_ICG_MODEL(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input  ENA; \
  input  SE; \
  input  CLK; \
  reg    open; \
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE; \
  assign GCLK = CLK & open; \
endmodule

`SF_ICG_MODEL(ICGx1_ASAP7_75t_L)
`SF_ICG_MODEL(ICGx1_ASAP7_75t_R)
`SF_ICG_MODEL(ICGx1_ASAP7_75t_SL)
`SF_ICG_MODEL(ICGx2_ASAP7_75t_L)
`SF_ICG_MODEL(ICGx2_ASAP7_75t_R)
`SF_ICG_MODEL(ICGx2_ASAP7_75t_SL)
`SF_ICG_MODEL(ICGx2p67DC_ASAP7_75t_L)
`SF_ICG_MODEL(ICGx2p67DC_ASAP7_75t_R)
`SF_ICG_MODEL(ICGx2p67DC_ASAP7_75t_SL)
`SF_ICG_MODEL(ICGx3_ASAP7_75t_L)
`SF_ICG_MODEL(ICGx3_ASAP7_75t_R)
`SF_ICG_MODEL(ICGx3_ASAP7_75t_SL)
`SF_ICG_MODEL(ICGx4DC_ASAP7_75t_L)
`SF_ICG_MODEL(ICGx4DC_ASAP7_75t_R)
`SF_ICG_MODEL(ICGx4DC_ASAP7_75t_SL)
`SF_ICG_MODEL(ICGx4_ASAP7_75t_L)
`SF_ICG_MODEL(ICGx4_ASAP7_75t_R)
`SF_ICG_MODEL(ICGx4_ASAP7_75t_SL)
`SF_ICG_MODEL(ICGx5_ASAP7_75t_L)
`SF_ICG_MODEL(ICGx5_ASAP7_75t_R)
`SF_ICG_MODEL(ICGx5_ASAP7_75t_SL)
`SF_ICG_MODEL(ICGx5p33DC_ASAP7_75t_L)
`SF_ICG_MODEL(ICGx5p33DC_ASAP7_75t_R)
`SF_ICG_MODEL(ICGx5p33DC_ASAP7_75t_SL)
`SF_ICG_MODEL(ICGx6p67DC_ASAP7_75t_L)
`SF_ICG_MODEL(ICGx6p67DC_ASAP7_75t_R)
`SF_ICG_MODEL(ICGx6p67DC_ASAP7_75t_SL)
`SF_ICG_MODEL(ICGx8DC_ASAP7_75t_L)
`SF_ICG_MODEL(ICGx8DC_ASAP7_75t_R)
`SF_ICG_MODEL(ICGx8DC_ASAP7_75t_SL)

`undef SF_ICG_MODEL
