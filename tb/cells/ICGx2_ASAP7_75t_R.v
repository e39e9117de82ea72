// ------------------------------------------------------------------
// ICGx2_ASAP7_75t_R.v    behavioural model of the kit clock gate
// ------------------------------------------------------------------

module ICGx2_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;

  reg enable_latch;

  // enable latch, transparent while CLK is low
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
