// ============================================================================
// icg_cell.v : behavioural clock-gate cell for own simulations
// ============================================================================
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      latched <= ENA | SE;

  assign GCLK = CLK & latched;

endmodule
