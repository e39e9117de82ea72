// ------------------------------------------------------------------
// fec_pkg.sv    field, code and CRC constants of the decoder
// ------------------------------------------------------------------

package fec_pkg;

  // ----------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------

  localparam int SYMBOL_BITS   = 10;
  localparam int CODE_SYMBOLS  = 128;
  localparam int FIELD_SIZE    = 1024;
  localparam int BEAT_SYMBOLS  = 64;
  localparam int BEAT_BITS     = 640;
  localparam int PARITY_BITS   = 40;
  localparam int MESSAGE_BITS  = 1240;
  localparam int CRC_BITS      = 32;
  localparam int PARTIAL_BITS  = 100;
  localparam int TERM_BITS     = 320;

  localparam logic [10:0] FIELD_POLY = 11'h409;
  localparam logic [31:0] CRC_POLY   = 32'h04C11DB7;

  typedef logic [9:0]  symbol_t;
  typedef logic [31:0] crc_t;

  // Masks of hundreds of bits are built one row per call, because the
  // elaboration in Verilator copies the whole vector on every bit written.
  // Functions assign their name instead of using return, which the Yosys
  // Verilog front end requires.

  // ----------------------------------------------------------------
  // Field arithmetic for constants
  // ----------------------------------------------------------------

  function automatic symbol_t times_alpha(input symbol_t value);
    logic [10:0] shifted;
    shifted = {value, 1'b0};
    if (shifted[10])
      shifted = shifted ^ FIELD_POLY;
    times_alpha = shifted[9:0];
  endfunction

  function automatic symbol_t alpha_power(input int exponent);
    symbol_t element;
    element = 10'd1;
    for (int e = 0; e < exponent; e++)
      element = times_alpha(element);
    alpha_power = element;
  endfunction

  function automatic symbol_t field_product(input symbol_t a, input symbol_t b);
    symbol_t product;
    symbol_t addend;
    product = '0;
    addend = a;
    for (int k = 0; k < SYMBOL_BITS; k++) begin
      if (b[k])
        product = product ^ addend;
      addend = times_alpha(addend);
    end
    field_product = product;
  endfunction

  function automatic symbol_t over_alpha(input symbol_t value);
    logic [10:0] widened;
    widened = {1'b0, value};
    if (widened[0])
      widened = widened ^ FIELD_POLY;
    over_alpha = widened[10:1];
  endfunction

  function automatic logic field_trace(input symbol_t value);
    symbol_t element;
    symbol_t sum;
    element = value;
    sum = '0;
    for (int m = 0; m < SYMBOL_BITS; m++) begin
      sum = sum ^ element;
      element = field_product(element, element);
    end
    field_trace = sum[0];
  endfunction

  // ----------------------------------------------------------------
  // Field operations as XOR masks
  // ----------------------------------------------------------------

  // Bit 100 n + 10 i + k is set when alpha^(i + k) has bit n.
  function automatic logic [SYMBOL_BITS*PARTIAL_BITS-1:0] build_multiply_mask();
    symbol_t element;
    element = 10'd1;
    for (int e = 0; e < 2 * SYMBOL_BITS - 1; e++) begin
      for (int i = 0; i < SYMBOL_BITS; i++)
        if (e - i >= 0 && e - i < SYMBOL_BITS)
          for (int n = 0; n < SYMBOL_BITS; n++)
            build_multiply_mask[PARTIAL_BITS*n+SYMBOL_BITS*i+e-i] = element[n];
      element = times_alpha(element);
    end
  endfunction

  localparam logic [SYMBOL_BITS*PARTIAL_BITS-1:0] MULTIPLY_MASK = build_multiply_mask();

  function automatic symbol_t gf_multiply(input symbol_t a, input symbol_t b);
    logic [PARTIAL_BITS-1:0] partial;
    for (int i = 0; i < SYMBOL_BITS; i++)
      for (int k = 0; k < SYMBOL_BITS; k++)
        partial[SYMBOL_BITS*i+k] = a[i] & b[k];
    for (int n = 0; n < SYMBOL_BITS; n++)
      gf_multiply[n] = ^(partial & MULTIPLY_MASK[PARTIAL_BITS*n +: PARTIAL_BITS]);
  endfunction

  // Row n of the matrix that multiplies by alpha^exponent
  function automatic symbol_t scale_mask(input int exponent, input int n);
    symbol_t element;
    element = alpha_power(exponent);
    for (int k = 0; k < SYMBOL_BITS; k++) begin
      scale_mask[k] = element[n];
      element = times_alpha(element);
    end
  endfunction

  // Bit 10 n + k is set when alpha^(2 k) has bit n.
  function automatic logic [PARTIAL_BITS-1:0] build_square_mask();
    symbol_t element;
    element = 10'd1;
    for (int k = 0; k < SYMBOL_BITS; k++) begin
      for (int n = 0; n < SYMBOL_BITS; n++)
        build_square_mask[SYMBOL_BITS*n+k] = element[n];
      element = times_alpha(times_alpha(element));
    end
  endfunction

  localparam logic [PARTIAL_BITS-1:0] SQUARE_MASK = build_square_mask();

  function automatic symbol_t gf_square(input symbol_t a);
    for (int n = 0; n < SYMBOL_BITS; n++)
      gf_square[n] = ^(a & SQUARE_MASK[SYMBOL_BITS*n +: SYMBOL_BITS]);
  endfunction

  // Bit k holds the trace of alpha^k.
  function automatic symbol_t build_trace_mask();
    symbol_t element;
    element = 10'd1;
    for (int k = 0; k < SYMBOL_BITS; k++) begin
      build_trace_mask[k] = field_trace(element);
      element = times_alpha(element);
    end
  endfunction

  localparam symbol_t TRACE_MASK = build_trace_mask();

  // Root of z^2 + z = c for c of trace 0, as the sum over i of
  // c^(2^i) (u^(2^(i+1)) + ... + u^(2^9)) with u of trace 1. Bit 0 is
  // cleared to pick the even root, which keeps the map linear in c.
  function automatic symbol_t even_root(input symbol_t constant, input symbol_t unit);
    symbol_t unit_power;
    symbol_t prefix;
    symbol_t constant_power;
    symbol_t root;
    unit_power = unit;
    prefix = '0;
    constant_power = constant;
    root = '0;
    for (int i = 0; i < SYMBOL_BITS - 1; i++) begin
      prefix = prefix ^ unit_power;
      root = root ^ field_product(prefix ^ 10'd1, constant_power);
      unit_power = field_product(unit_power, unit_power);
      constant_power = field_product(constant_power, constant_power);
    end
    root[0] = 1'b0;
    even_root = root;
  endfunction

  // Bit 10 n + m is bit n of the even root of alpha^m
  function automatic logic [PARTIAL_BITS-1:0] build_root_mask();
    symbol_t unit;
    symbol_t unit_vector;
    symbol_t root;
    unit = '0;
    for (int k = SYMBOL_BITS - 1; k >= 0; k--)
      if (TRACE_MASK[k])
        unit = alpha_power(k);
    for (int m = 0; m < SYMBOL_BITS; m++) begin
      unit_vector = '0;
      unit_vector[m] = 1'b1;
      root = even_root(unit_vector, unit);
      for (int n = 0; n < SYMBOL_BITS; n++)
        build_root_mask[SYMBOL_BITS*n+m] = root[n];
    end
  endfunction

  localparam logic [PARTIAL_BITS-1:0] ROOT_MASK = build_root_mask();

  // ----------------------------------------------------------------
  // Syndrome masks
  // ----------------------------------------------------------------

  // Symbol s of a beat is weighted with alpha^(j (63 - s)), the weight of
  // beat 1. Beat 0 is scaled by alpha^(64 j) afterwards.
  function automatic logic [BEAT_BITS-1:0] syndrome_mask(input int j, input int n);
    symbol_t weight;
    symbol_t element;
    weight = 10'd1;
    for (int s = BEAT_SYMBOLS - 1; s >= 0; s--) begin
      element = weight;
      for (int k = 0; k < SYMBOL_BITS; k++) begin
        syndrome_mask[SYMBOL_BITS*s+k] = element[n];
        element = times_alpha(element);
      end
      for (int step = 0; step < j; step++)
        weight = times_alpha(weight);
    end
  endfunction

  // ----------------------------------------------------------------
  // Solver tables
  // ----------------------------------------------------------------

  // Bit 1024 n + a is bit n of the inverse of a, and 0 maps to 0. Each
  // bit plane is read as 32 rows of 32 entries.
  function automatic logic [SYMBOL_BITS*FIELD_SIZE-1:0] build_inverse();
    symbol_t element;
    symbol_t inverse;
    for (int n = 0; n < SYMBOL_BITS; n++)
      build_inverse[FIELD_SIZE*n] = 1'b0;
    element = 10'd1;
    inverse = 10'd1;
    for (int e = 0; e < FIELD_SIZE - 1; e++) begin
      for (int n = 0; n < SYMBOL_BITS; n++)
        build_inverse[FIELD_SIZE*n+int'(element)] = inverse[n];
      element = times_alpha(element);
      inverse = over_alpha(inverse);
    end
  endfunction

  localparam logic [SYMBOL_BITS*FIELD_SIZE-1:0] INVERSE = build_inverse();

  // Entry p holds alpha^p, the locator of symbol 127 - p.
  function automatic logic [CODE_SYMBOLS*SYMBOL_BITS-1:0] build_locator();
    symbol_t element;
    element = 10'd1;
    for (int position = 0; position < CODE_SYMBOLS; position++) begin
      build_locator[SYMBOL_BITS*position +: SYMBOL_BITS] = element;
      element = times_alpha(element);
    end
  endfunction

  localparam logic [CODE_SYMBOLS*SYMBOL_BITS-1:0] LOCATOR = build_locator();

  // Bit p of row b is bit b of the position p
  function automatic logic [CODE_SYMBOLS-1:0] position_mask(input int b);
    for (int position = 0; position < CODE_SYMBOLS; position++)
      position_mask[position] = ((position >> b) & 1) != 0;
  endfunction

  // ----------------------------------------------------------------
  // CRC-32 constants
  // ----------------------------------------------------------------

  function automatic crc_t times_x(input crc_t value);
    times_x = {value[30:0], 1'b0} ^ (value[31] ? CRC_POLY : 32'd0);
  endfunction

  function automatic crc_t x_power(input int exponent);
    crc_t remainder;
    remainder = 32'd1;
    for (int e = 0; e < exponent; e++)
      remainder = times_x(remainder);
    x_power = remainder;
  endfunction

  // Beat bits 0 to 599 weighted with x^(599 - k), the weight of beat 1.
  // Beat 0 is advanced by x^640 afterwards.
  function automatic logic [BEAT_BITS-PARITY_BITS-1:0] crc_low_mask(input int n);
    crc_t remainder;
    remainder = 32'd1;
    for (int k = BEAT_BITS - PARITY_BITS - 1; k >= 0; k--) begin
      crc_low_mask[k] = remainder[n];
      remainder = times_x(remainder);
    end
  endfunction

  // Bit 40 n + k: beat 0 bit 600 + k at its final weight x^(639 - k)
  function automatic logic [CRC_BITS*PARITY_BITS-1:0] build_crc_high_mask();
    crc_t remainder;
    remainder = x_power(BEAT_BITS - PARITY_BITS);
    for (int k = PARITY_BITS - 1; k >= 0; k--) begin
      for (int n = 0; n < CRC_BITS; n++)
        build_crc_high_mask[PARITY_BITS*n+k] = remainder[n];
      remainder = times_x(remainder);
    end
  endfunction

  localparam logic [CRC_BITS*PARITY_BITS-1:0] CRC_HIGH_MASK = build_crc_high_mask();

  // Bit 32 n + m is set when x^(640 + m) mod G has bit n.
  function automatic logic [CRC_BITS*CRC_BITS-1:0] build_crc_advance_mask();
    crc_t remainder;
    remainder = x_power(BEAT_BITS);
    for (int m = 0; m < CRC_BITS; m++) begin
      for (int n = 0; n < CRC_BITS; n++)
        build_crc_advance_mask[CRC_BITS*n+m] = remainder[n];
      remainder = times_x(remainder);
    end
  endfunction

  localparam logic [CRC_BITS*CRC_BITS-1:0] CRC_ADVANCE_MASK = build_crc_advance_mask();

  // Residue of an all-zero flit, left by the preset and the final
  // inversion of the CRC register
  function automatic crc_t crc_offset();
    crc_t offset;
    crc_t remainder;
    offset = '1;
    remainder = x_power(MESSAGE_BITS - CRC_BITS);
    for (int m = 0; m < CRC_BITS; m++) begin
      offset = offset ^ remainder;
      remainder = times_x(remainder);
    end
    crc_offset = offset;
  endfunction

  localparam crc_t CRC_OFFSET = crc_offset();

  // Bit 128 n + p is bit n of x^(10 p - 40) mod G, the weight of an
  // error in message symbol 127 - p. Parity symbols (p < 4) weigh 0.
  function automatic logic [CRC_BITS*CODE_SYMBOLS-1:0] build_error_weight();
    crc_t remainder;
    build_error_weight = '0;
    remainder = 32'd1;
    for (int position = 4; position < CODE_SYMBOLS; position++) begin
      for (int n = 0; n < CRC_BITS; n++)
        build_error_weight[CODE_SYMBOLS*n+position] = remainder[n];
      for (int step = 0; step < SYMBOL_BITS; step++)
        remainder = times_x(remainder);
    end
  endfunction

  localparam logic [CRC_BITS*CODE_SYMBOLS-1:0] ERROR_WEIGHT = build_error_weight();

  // Bit 32 k + m is set when x^(9 - k + m) mod G has bit n, for value
  // bit k times weight bit m.
  function automatic logic [TERM_BITS-1:0] error_term_mask(input int n);
    crc_t remainder;
    int m;
    remainder = 32'd1;
    for (int e = 0; e < SYMBOL_BITS + CRC_BITS - 1; e++) begin
      for (int k = 0; k < SYMBOL_BITS; k++) begin
        m = e - (SYMBOL_BITS - 1 - k);
        if (m >= 0 && m < CRC_BITS)
          error_term_mask[CRC_BITS*k+m] = remainder[n];
      end
      remainder = times_x(remainder);
    end
  endfunction

endpackage
