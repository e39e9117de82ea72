// ------------------------------------------------------------------
// clock_gate_formal.sv    clock gate stand-in for the mutant proof
// ------------------------------------------------------------------

// Passes every edge, so the proof keeps one clock. The enable of the
// rx_input gate is formed from early_q and first_beat, which the proof
// shows equal in both designs, so the gated register loads alike.
module clock_gate (
  input  logic clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic enable,
  input  logic test_enable,
  // verilator lint_on UNUSEDSIGNAL
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
