// ------------------------------------------------------------------
// corrector.sv    symbol corrections and stage 10 outputs
// ------------------------------------------------------------------

module corrector (
  input  logic         clk,
  input  logic         reset,
  input  logic         check_enable,
  input  logic         test_enable,
  input  logic [639:0] line_data,
  input  logic         solver_valid,
  input  logic         decodable,
  input  logic [6:0]   position_first,
  input  logic [6:0]   position_second,
  input  logic [9:0]   value_first,
  input  logic [9:0]   value_second,
  output logic         dec_valid,
  output logic         dec_good_code,
  output logic [29:0]  dec_header,
  output logic         dec_beat_valid,
  output logic         dec_beat_first,
  output logic [639:0] dec_beat_data
);

  logic [639:0] corrected;
  logic [63:0]  hit_first;
  logic [63:0]  hit_second;
  logic         data_clk;

  // ----------------------------------------------------------------
  // Symbol corrections
  // ----------------------------------------------------------------

  // Beat 0 leaves the line in the cycle of solver_valid and holds the
  // positions 127 down to 64, beat 1 follows with 63 down to 0. The value
  // of an unused correction is 0.
  for (genvar s = 0; s < 64; s++) begin : g_symbol
    localparam logic [5:0] OFFSET = 6'(63 - s);
    assign hit_first[s]  = position_first == {solver_valid, OFFSET};
    assign hit_second[s] = position_second == {solver_valid, OFFSET};
    assign corrected[10*s +: 10] = line_data[10*s +: 10]
                                 ^ ({10{hit_first[s]}} & value_first)
                                 ^ ({10{hit_second[s]}} & value_second);
  end

  // ----------------------------------------------------------------
  // Stage 10 and 11 outputs
  // ----------------------------------------------------------------

  // The data register loads only the two beats of a decoded codeword
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (solver_valid | dec_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk)
    dec_beat_data <= corrected;

  always_ff @(posedge clk)
    dec_good_code <= decodable;

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid      <= 1'b0;
      dec_beat_valid <= 1'b0;
      dec_beat_first <= 1'b0;
    end
    else begin
      dec_valid      <= solver_valid;
      dec_beat_valid <= solver_valid | dec_valid;
      dec_beat_first <= solver_valid;
    end
  end

  assign dec_header = dec_beat_data[29:0];

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  // Beat 1 follows every beat 0
  always @(posedge clk)
    if (!reset && check_enable)
      beat_order : assert (!$past(dec_beat_first) || (dec_beat_valid && !dec_beat_first));

endmodule
