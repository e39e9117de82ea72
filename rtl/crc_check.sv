// ------------------------------------------------------------------
// crc_check.sv    CRC-32 residue of the message and error terms
// ------------------------------------------------------------------

module crc_check (
  input  logic         clk,
  input  logic [639:0] beat_data,
  input  logic [31:0]  locator_first_high,
  input  logic [31:0]  locator_first_low,
  input  logic [31:0]  locator_second_high,
  input  logic [31:0]  locator_second_low,
  input  logic [9:0]   value_first,
  input  logic [9:0]   value_second,
  output logic [31:0]  crc_residue
);

  logic [31:0]  low;
  logic [31:0]  low_q;
  logic [31:0]  high;
  logic [31:0]  high_q;
  logic [31:0]  advanced;
  logic [31:0]  advanced_q;
  logic [31:0]  message_residue;
  logic [191:0] residue_delay;
  logic [127:0] match_first;
  logic [127:0] match_second;
  logic [31:0]  weight_first;
  logic [31:0]  weight_first_q;
  logic [31:0]  weight_second;
  logic [31:0]  weight_second_q;
  logic [319:0] partial_first;
  logic [319:0] partial_second;
  logic [31:0]  term;

  // ----------------------------------------------------------------
  // Stage 2: raw CRC of one beat
  // ----------------------------------------------------------------

  // Bits 0 to 599 carry the weight of beat 1. Bits 600 to 639 are only
  // message bits in beat 0 and are weighted for it directly.
  for (genvar n = 0; n < 32; n++) begin : g_beat
    localparam logic [599:0] LOW_MASK  = fec_pkg::crc_low_mask(n);
    localparam logic [39:0]  HIGH_MASK = fec_pkg::CRC_HIGH_MASK[40*n +: 40];
    assign low[n]  = ^(beat_data[599:0] & LOW_MASK);
    assign high[n] = ^(beat_data[639:600] & HIGH_MASK);
  end

  always_ff @(posedge clk) begin
    low_q  <= low;
    high_q <= high;
  end

  // ----------------------------------------------------------------
  // Beat 0 advanced by the 640 bits that follow it
  // ----------------------------------------------------------------

  for (genvar n = 0; n < 32; n++) begin : g_advance
    localparam logic [31:0] MASK = fec_pkg::CRC_ADVANCE_MASK[32*n +: 32];
    assign advanced[n] = ^(low_q & MASK) ^ high_q[n];
  end

  always_ff @(posedge clk)
    advanced_q <= advanced;

  // ----------------------------------------------------------------
  // Stage 3: residue of the received message
  // ----------------------------------------------------------------

  always_ff @(posedge clk)
    message_residue <= advanced_q ^ low_q ^ fec_pkg::CRC_OFFSET;

  // Stages 4 to 9
  always_ff @(posedge clk)
    residue_delay <= {residue_delay[159:0], message_residue};

  // ----------------------------------------------------------------
  // Stage 9: CRC weight of each error position
  // ----------------------------------------------------------------

  for (genvar p = 0; p < 128; p++) begin : g_match
    localparam logic [9:0] LOCATOR = fec_pkg::LOCATOR[10*p +: 10];
    assign match_first[p]  = locator_first_high[LOCATOR[9:5]] & locator_first_low[LOCATOR[4:0]];
    assign match_second[p] = locator_second_high[LOCATOR[9:5]] & locator_second_low[LOCATOR[4:0]];
  end

  for (genvar n = 0; n < 32; n++) begin : g_weight
    localparam logic [127:0] COLUMN = fec_pkg::ERROR_WEIGHT[128*n +: 128];
    assign weight_first[n]  = |(match_first & COLUMN);
    assign weight_second[n] = |(match_second & COLUMN);
  end

  always_ff @(posedge clk) begin
    weight_first_q  <= weight_first;
    weight_second_q <= weight_second;
  end

  // ----------------------------------------------------------------
  // Stage 10: residue after correction
  // ----------------------------------------------------------------

  // The values of unused corrections are 0, so they add no term.
  for (genvar k = 0; k < 10; k++) begin : g_partial
    assign partial_first[32*k +: 32]  = {32{value_first[k]}} & weight_first_q;
    assign partial_second[32*k +: 32] = {32{value_second[k]}} & weight_second_q;
  end

  for (genvar n = 0; n < 32; n++) begin : g_term
    localparam logic [319:0] MASK = fec_pkg::error_term_mask(n);
    assign term[n] = ^((partial_first ^ partial_second) & MASK);
  end

  always_ff @(posedge clk)
    crc_residue <= residue_delay[191:160] ^ term;

endmodule
