// ------------------------------------------------------------------
// delay_line.sv    beat delay while the solver runs
// ------------------------------------------------------------------

module delay_line #(
  parameter int STAGES = 9
) (
  input  logic         clk,
  input  logic [639:0] beat_in,
  output logic [639:0] beat_out
);

  logic [STAGES*640-1:0] line;

  // Every stage holds the complement of the one before. The library's
  // flip-flops have only an inverted output, so this leaves no inverter
  // between stages.
  always_ff @(posedge clk)
    line <= ~{line[(STAGES-1)*640-1:0], beat_in};

  assign beat_out = line[STAGES*640-1 -: 640] ^ {640{STAGES % 2 == 1}};

endmodule
