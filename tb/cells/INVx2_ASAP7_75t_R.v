// ------------------------------------------------------------------
// INVx2_ASAP7_75t_R.v    behavioural model of the kit inverter
// ------------------------------------------------------------------

module INVx2_ASAP7_75t_R (A, Y);
  input  A;
  output Y;

  assign Y = ~A;

endmodule
