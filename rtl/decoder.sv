// ------------------------------------------------------------------
// decoder.sv    RS(128,124) receive decoder
// ------------------------------------------------------------------

// Only BEAT_SYMBOLS = 64 is implemented. The units take their sizes from
// fec_pkg, and the pins are 640 bits wide whatever the value.
module decoder #(
  parameter int BEAT_SYMBOLS = 64
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         check_enable,
  input  logic         test_enable,
  input  logic         early_q,
  input  logic [639:0] pcs_rx_data,
  input  logic         pcs_rx_valid,
  output logic         dec_valid,
  output logic         dec_good_code,
  output logic [31:0]  dec_crc_residue,
  output logic [29:0]  dec_header,
  output logic         dec_beat_valid,
  output logic         dec_beat_first,
  output logic [639:0] dec_beat_data,
  output logic         busy
);

  logic [639:0] beat_data;
  logic         first_beat;
  logic         last_beat;
  logic         frame_ok;
  logic [39:0]  syndromes;
  logic         syndrome_valid;
  logic         syndrome_frame_ok;
  logic         syndrome_busy;
  logic [31:0]  locator_first_high;
  logic [31:0]  locator_first_low;
  logic [31:0]  locator_second_high;
  logic [31:0]  locator_second_low;
  logic         solver_valid;
  logic         decodable;
  logic [6:0]   position_first;
  logic [6:0]   position_second;
  logic [9:0]   value_first;
  logic [9:0]   value_second;
  logic         solver_busy;
  logic [639:0] line_data;

  // ----------------------------------------------------------------
  // Stages 1 to 3
  // ----------------------------------------------------------------

  rx_input u_rx_input (
    .clk          (clk),
    .reset        (reset),
    .check_enable (check_enable),
    .test_enable  (test_enable),
    .early_q      (early_q),
    .pcs_rx_data  (pcs_rx_data),
    .pcs_rx_valid (pcs_rx_valid),
    .beat_data    (beat_data),
    .first_beat   (first_beat),
    .last_beat    (last_beat),
    .frame_ok     (frame_ok)
  );

  syndrome u_syndrome (
    .clk               (clk),
    .reset             (reset),
    .beat_data         (beat_data),
    .last_beat         (last_beat),
    .frame_ok          (frame_ok),
    .syndromes         (syndromes),
    .syndrome_valid    (syndrome_valid),
    .syndrome_frame_ok (syndrome_frame_ok),
    .syndrome_busy     (syndrome_busy)
  );

  crc_check u_crc_check (
    .clk                 (clk),
    .beat_data           (beat_data),
    .locator_first_high  (locator_first_high),
    .locator_first_low   (locator_first_low),
    .locator_second_high (locator_second_high),
    .locator_second_low  (locator_second_low),
    .value_first         (value_first),
    .value_second        (value_second),
    .crc_residue         (dec_crc_residue)
  );

  // ----------------------------------------------------------------
  // Stages 4 to 9
  // ----------------------------------------------------------------

  solver u_solver (
    .clk                 (clk),
    .reset               (reset),
    .syndromes           (syndromes),
    .syndrome_valid      (syndrome_valid),
    .syndrome_frame_ok   (syndrome_frame_ok),
    .locator_first_high  (locator_first_high),
    .locator_first_low   (locator_first_low),
    .locator_second_high (locator_second_high),
    .locator_second_low  (locator_second_low),
    .solver_valid        (solver_valid),
    .decodable           (decodable),
    .position_first      (position_first),
    .position_second     (position_second),
    .value_first         (value_first),
    .value_second        (value_second),
    .solver_busy         (solver_busy)
  );

  // Beat 0 leaves in cycle 9 and beat 1 in cycle 10, counted from beat 1
  // at the pins.
  delay_line #(
    .ENTRIES (9)
  ) u_delay_line (
    .clk           (clk),
    .reset         (reset),
    .check_enable  (check_enable),
    .test_enable   (test_enable),
    .beat_in_valid (first_beat | last_beat),
    .beat_in       (beat_data),
    .beat_out      (line_data)
  );

  // ----------------------------------------------------------------
  // Stages 10 and 11
  // ----------------------------------------------------------------

  corrector u_corrector (
    .clk             (clk),
    .reset           (reset),
    .check_enable    (check_enable),
    .test_enable     (test_enable),
    .line_data       (line_data),
    .solver_valid    (solver_valid),
    .decodable       (decodable),
    .position_first  (position_first),
    .position_second (position_second),
    .value_first     (value_first),
    .value_second    (value_second),
    .dec_valid       (dec_valid),
    .dec_good_code   (dec_good_code),
    .dec_header      (dec_header),
    .dec_beat_valid  (dec_beat_valid),
    .dec_beat_first  (dec_beat_first),
    .dec_beat_data   (dec_beat_data)
  );

  assign busy = first_beat | last_beat | syndrome_busy | solver_busy | dec_beat_valid;

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  always @(posedge clk)
    if (!reset && check_enable)
      verdict_spacing : assert (!(dec_valid && $past(dec_valid)));

endmodule
