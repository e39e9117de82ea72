// ------------------------------------------------------------------
// solver.sv    closed-form two-error locator and value solver
// ------------------------------------------------------------------

module solver (
  input  logic        clk,
  input  logic        reset,
  input  logic [39:0] syndromes,
  input  logic        syndrome_valid,
  input  logic        syndrome_frame_ok,
  output logic [31:0] locator_first_high,
  output logic [31:0] locator_first_low,
  output logic [31:0] locator_second_high,
  output logic [31:0] locator_second_low,
  output logic        solver_valid,
  output logic        decodable,
  output logic [6:0]  position_first,
  output logic [6:0]  position_second,
  output logic [9:0]  value_first,
  output logic [9:0]  value_second,
  output logic        solver_busy
);

  logic [9:0] s0;
  logic [9:0] s1;
  logic [9:0] s2;
  logic [9:0] s3;

  // Stage 4
  logic [9:0]  d;
  logic [9:0]  n1;
  logic [9:0]  n2;
  logic [29:0] table_address;
  logic [95:0] table_high;
  logic [95:0] table_low;
  logic [95:0] table_high_4;
  logic [95:0] table_low_4;
  logic [9:0]  d_4;
  logic [9:0]  n1_4;
  logic [9:0]  n2_4;
  logic [9:0]  s0_4;
  logic [9:0]  s1_4;
  logic        clean_4;
  logic        frame_ok_4;
  logic        valid_4;

  // Stage 5
  logic [29:0] inverse;
  logic        d_zero;
  logic        n1_zero;
  logic        s0_zero;
  logic [9:0]  inverse_d_5;
  logic [9:0]  inverse_n1_5;
  logic [9:0]  inverse_s0_5;
  logic [9:0]  n2_d_5;
  logic [9:0]  s1_d_5;
  logic [9:0]  n1_5;
  logic [9:0]  s0_5;
  logic [9:0]  s1_5;
  logic        clean_5;
  logic        single_5;
  logic        double_5;
  logic        frame_ok_5;
  logic        valid_5;

  // Stage 6
  logic [9:0] sigma1_6;
  logic [9:0] constant_6;
  logic [9:0] ratio_6;
  logic [9:0] single_locator_6;
  logic [9:0] s0_6;
  logic       clean_6;
  logic       single_6;
  logic       double_6;
  logic       frame_ok_6;
  logic       valid_6;

  // Stage 7
  logic [9:0] root;
  logic [9:0] z0_7;
  logic [9:0] sigma1_7;
  logic [9:0] ratio_7;
  logic [9:0] single_locator_7;
  logic [9:0] s0_7;
  logic       clean_7;
  logic       single_7;
  logic       double_7;
  logic       frame_ok_7;
  logic       valid_7;

  // Stage 8
  logic [9:0] product;
  logic [9:0] value_sum;
  logic [9:0] locator_first;
  logic [9:0] locator_second;
  logic [9:0] value_first_8;
  logic [9:0] value_second_8;
  logic       clean_8;
  logic       single_8;
  logic       double_8;
  logic       frame_ok_8;
  logic       valid_8;

  // Stage 9
  logic [127:0] match_first;
  logic [127:0] match_second;
  logic [6:0]   position_first_9;
  logic [6:0]   position_second_9;
  logic         inside_first;
  logic         inside_second;
  logic         correct_first;
  logic         correct_second;

  assign s0 = syndromes[9:0];
  assign s1 = syndromes[19:10];
  assign s2 = syndromes[29:20];
  assign s3 = syndromes[39:30];

  // ----------------------------------------------------------------
  // Stage 4: D, N1, N2 and the table addresses
  // ----------------------------------------------------------------

  assign d  = fec_pkg::gf_square(s1) ^ fec_pkg::gf_multiply(s0, s2);
  assign n1 = fec_pkg::gf_multiply(s0, s3) ^ fec_pkg::gf_multiply(s1, s2);
  assign n2 = fec_pkg::gf_multiply(s1, s3) ^ fec_pkg::gf_square(s2);

  // The inverse tables of D, N1 and S0 are addressed by two one-hot
  // halves, decoded here to keep the address fanout out of stage 5.
  assign table_address = {s0, n1, d};

  for (genvar t = 0; t < 3; t++) begin : g_address
    for (genvar k = 0; k < 32; k++) begin : g_line
      assign table_high[32*t+k] = table_address[10*t+5 +: 5] == 5'(k);
      assign table_low[32*t+k]  = table_address[10*t +: 5] == 5'(k);
    end
  end

  always_ff @(posedge clk) begin
    d_4          <= d;
    n1_4         <= n1;
    n2_4         <= n2;
    s0_4         <= s0;
    s1_4         <= s1;
    table_high_4 <= table_high;
    table_low_4  <= table_low;
    clean_4      <= syndromes == 40'd0;
    frame_ok_4   <= syndrome_frame_ok;
  end

  // ----------------------------------------------------------------
  // Stage 5: inverses by table, N2 D and S1 D
  // ----------------------------------------------------------------

  // Row a of a bit plane holds the entries 32 a to 32 a + 31.
  for (genvar t = 0; t < 3; t++) begin : g_inverse
    for (genvar n = 0; n < 10; n++) begin : g_bit
      logic [31:0] rows;
      for (genvar a = 0; a < 32; a++) begin : g_row
        localparam logic [31:0] ROW = fec_pkg::INVERSE[1024*n+32*a +: 32];
        assign rows[a] = |(table_low_4[32*t +: 32] & ROW);
      end
      assign inverse[10*t+n] = |(table_high_4[32*t +: 32] & rows);
    end
  end

  assign d_zero  = table_high_4[0] & table_low_4[0];
  assign n1_zero = table_high_4[32] & table_low_4[32];
  assign s0_zero = table_high_4[64] & table_low_4[64];

  always_ff @(posedge clk) begin
    inverse_d_5  <= inverse[9:0];
    inverse_n1_5 <= inverse[19:10];
    inverse_s0_5 <= inverse[29:20];
    n2_d_5       <= fec_pkg::gf_multiply(n2_4, d_4);
    s1_d_5       <= fec_pkg::gf_multiply(s1_4, d_4);
    n1_5         <= n1_4;
    s0_5         <= s0_4;
    s1_5         <= s1_4;
    clean_5      <= clean_4;
    single_5     <= d_zero && n1_zero && !s0_zero && s1_4 != 10'd0;
    double_5     <= !d_zero && !n1_zero && n2_4 != 10'd0;
    frame_ok_5   <= frame_ok_4;
  end

  // ----------------------------------------------------------------
  // Stage 6: sigma1, c, S1 / sigma1 and the single-error locator
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    sigma1_6         <= fec_pkg::gf_multiply(n1_5, inverse_d_5);
    constant_6       <= fec_pkg::gf_multiply(n2_d_5, fec_pkg::gf_square(inverse_n1_5));
    ratio_6          <= fec_pkg::gf_multiply(s1_d_5, inverse_n1_5);
    single_locator_6 <= fec_pkg::gf_multiply(s1_5, inverse_s0_5);
    s0_6             <= s0_5;
    clean_6          <= clean_5;
    single_6         <= single_5;
    double_6         <= double_5;
    frame_ok_6       <= frame_ok_5;
  end

  // ----------------------------------------------------------------
  // Stage 7: quadratic root and trace check
  // ----------------------------------------------------------------

  // The root table of z^2 + z = c is linear in c, so it is an XOR matrix.
  for (genvar n = 0; n < 10; n++) begin : g_root
    localparam logic [9:0] MASK = fec_pkg::ROOT_MASK[10*n +: 10];
    assign root[n] = ^(constant_6 & MASK);
  end

  always_ff @(posedge clk) begin
    z0_7             <= root;
    sigma1_7         <= sigma1_6;
    ratio_7          <= ratio_6;
    single_locator_7 <= single_locator_6;
    s0_7             <= s0_6;
    clean_7          <= clean_6;
    single_7         <= single_6;
    double_7         <= double_6 && !(^(constant_6 & fec_pkg::TRACE_MASK));
    frame_ok_7       <= frame_ok_6;
  end

  // ----------------------------------------------------------------
  // Stage 8: locators and values
  // ----------------------------------------------------------------

  // Y2 = S0 z0 + S1 / sigma1 and Y1 = Y2 + S0
  assign product        = fec_pkg::gf_multiply(sigma1_7, z0_7);
  assign value_sum      = fec_pkg::gf_multiply(s0_7, z0_7) ^ ratio_7;
  assign locator_first  = single_7 ? single_locator_7 : product;
  assign locator_second = product ^ sigma1_7;

  // Locators leave in two one-hot halves, like the table addresses.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 32; k++) begin
      locator_first_high[k]  <= locator_first[9:5] == 5'(k);
      locator_first_low[k]   <= locator_first[4:0] == 5'(k);
      locator_second_high[k] <= locator_second[9:5] == 5'(k);
      locator_second_low[k]  <= locator_second[4:0] == 5'(k);
    end
  end

  always_ff @(posedge clk) begin
    value_first_8  <= single_7 ? s0_7 : value_sum ^ s0_7;
    value_second_8 <= value_sum;
    clean_8        <= clean_7;
    single_8       <= single_7;
    double_8       <= double_7;
    frame_ok_8     <= frame_ok_7;
  end

  // ----------------------------------------------------------------
  // Stage 9: positions and range check
  // ----------------------------------------------------------------

  // Two distinct locators always have distinct positions, because their
  // sum is sigma1 and sigma1 is not 0 for two errors.
  for (genvar p = 0; p < 128; p++) begin : g_match
    localparam logic [9:0] LOCATOR = fec_pkg::LOCATOR[10*p +: 10];
    assign match_first[p]  = locator_first_high[LOCATOR[9:5]] & locator_first_low[LOCATOR[4:0]];
    assign match_second[p] = locator_second_high[LOCATOR[9:5]] & locator_second_low[LOCATOR[4:0]];
  end

  for (genvar b = 0; b < 7; b++) begin : g_position
    localparam logic [127:0] MASK = fec_pkg::position_mask(b);
    assign position_first_9[b]  = |(match_first & MASK);
    assign position_second_9[b] = |(match_second & MASK);
  end

  assign inside_first   = |match_first;
  assign inside_second  = |match_second;
  assign correct_first  = (single_8 && inside_first) || (double_8 && inside_first && inside_second);
  assign correct_second = double_8 && inside_first && inside_second;

  // Values of unused corrections are cleared, so the corrector and the
  // CRC term need no separate enable. The registers hold for beat 1.
  always_ff @(posedge clk) begin
    if (valid_8) begin
      position_first  <= position_first_9;
      position_second <= position_second_9;
      value_first     <= correct_first ? value_first_8 : 10'd0;
      value_second    <= correct_second ? value_second_8 : 10'd0;
    end
  end

  always_ff @(posedge clk)
    decodable <= frame_ok_8 && (clean_8 || correct_first);

  // ----------------------------------------------------------------
  // Valid pipeline
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_4      <= 1'b0;
      valid_5      <= 1'b0;
      valid_6      <= 1'b0;
      valid_7      <= 1'b0;
      valid_8      <= 1'b0;
      solver_valid <= 1'b0;
    end
    else begin
      valid_4      <= syndrome_valid;
      valid_5      <= valid_4;
      valid_6      <= valid_5;
      valid_7      <= valid_6;
      valid_8      <= valid_7;
      solver_valid <= valid_8;
    end
  end

  assign solver_busy = valid_4 | valid_5 | valid_6 | valid_7 | valid_8 | solver_valid;

endmodule
