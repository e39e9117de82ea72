// ------------------------------------------------------------------
// syndrome.sv    partial and accumulated syndromes S0 to S3
// ------------------------------------------------------------------

module syndrome (
  input  logic         clk,
  input  logic         reset,
  input  logic [639:0] beat_data,
  input  logic         last_beat,
  input  logic         frame_ok,
  output logic [39:0]  syndromes,
  output logic         syndrome_valid,
  output logic         syndrome_frame_ok,
  output logic         syndrome_busy
);

  logic [39:0] partial;
  logic [39:0] partial_q;
  logic [39:0] scaled;
  logic [39:0] scaled_q;
  logic        partial_valid;
  logic        partial_frame_ok;

  // ----------------------------------------------------------------
  // Stage 2: partial syndromes of one beat
  // ----------------------------------------------------------------

  for (genvar j = 0; j < 4; j++) begin : g_partial
    for (genvar n = 0; n < 10; n++) begin : g_bit
      localparam logic [639:0] MASK = fec_pkg::syndrome_mask(j, n);
      assign partial[10*j+n] = ^(beat_data & MASK);
    end
  end

  always_ff @(posedge clk)
    partial_q <= partial;

  // ----------------------------------------------------------------
  // Beat 0 weight
  // ----------------------------------------------------------------

  // Every partial is scaled by alpha^(64 j) and held for one cycle. Only
  // the copy taken from beat 0 is used, in the cycle of beat 1.
  for (genvar j = 0; j < 4; j++) begin : g_scale
    for (genvar n = 0; n < 10; n++) begin : g_bit
      localparam logic [9:0] MASK = fec_pkg::scale_mask(64 * j, n);
      assign scaled[10*j+n] = ^(partial_q[10*j +: 10] & MASK);
    end
  end

  always_ff @(posedge clk)
    scaled_q <= scaled;

  // ----------------------------------------------------------------
  // Stage 3: accumulated syndromes
  // ----------------------------------------------------------------

  always_ff @(posedge clk)
    syndromes <= partial_q ^ scaled_q;

  // ----------------------------------------------------------------
  // Valid pipeline
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    partial_frame_ok  <= frame_ok;
    syndrome_frame_ok <= partial_frame_ok;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid  <= 1'b0;
      syndrome_valid <= 1'b0;
    end
    else begin
      partial_valid  <= last_beat;
      syndrome_valid <= partial_valid;
    end
  end

  assign syndrome_busy = partial_valid | syndrome_valid;

endmodule
