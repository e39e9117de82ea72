// ------------------------------------------------------------------
// tb_fec_pkg.sv    Flit codec, sequence arithmetic and reporting
// ------------------------------------------------------------------

`timescale 1ns/1ps

package tb_fec_pkg;

  typedef bit [1279:0] flit_t;
  typedef bit [639:0]  beat_t;
  typedef bit [9:0]    symbol_t;
  typedef bit [11:0]   seq_t;

  // ------------------------------------------------------------------
  // Codes
  // ------------------------------------------------------------------

  localparam bit [1:0] KIND_SEQUENCED = 2'd0;
  localparam bit [1:0] KIND_CONTROL   = 2'd1;
  localparam bit [1:0] KIND_REQUEST   = 2'd2;
  localparam bit [1:0] KIND_ANSWER    = 2'd3;

  localparam bit [1:0] ACKKIND_NONE     = 2'd0;
  localparam bit [1:0] ACKKIND_ACK      = 2'd1;
  localparam bit [1:0] ACKKIND_NAK      = 2'd2;
  localparam bit [1:0] ACKKIND_RESERVED = 2'd3;

  // tl_ack_kind
  localparam bit [1:0] OUT_ACK     = 2'd0;
  localparam bit [1:0] OUT_NAK     = 2'd1;
  localparam bit [1:0] OUT_REQUEST = 2'd2;
  localparam bit [1:0] OUT_ANSWER  = 2'd3;

  // tl_tx_kind
  localparam bit [1:0] TX_SEQUENCED = 2'd0;
  localparam bit [1:0] TX_CONTROL   = 2'd1;
  localparam bit [1:0] TX_CONFIG    = 2'd2;

  // configuration reset values
  localparam int WINDOW_LIMIT_RESET  = 256;
  localparam int RETRY_TIMEOUT_RESET = 2048;
  localparam int IDLE_TIMER_RESET    = 64;

  // acknowledgment coalescing, in flits and in cycles of clk_core
  localparam int ACK_COUNT = 16;
  localparam int ACK_DELAY = 64;

  // ------------------------------------------------------------------
  // Run state shared by every part of the bench
  // ------------------------------------------------------------------

  longint now_cycle;
  int     error_count;
  int     error_limit = 8;
  bit [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic void fail(string what);
    error_count++;
    if (error_count <= error_limit) begin
      $display("BENCH FAIL cycle %0d: %s", now_cycle, what);
      $error("cycle %0d: %s", now_cycle, what);
    end
  endfunction

  function automatic void note(string what);
    $display("[%0d] %s", now_cycle, what);
  endfunction

  // ------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------

  // Own generator, so that a run repeats exactly in every simulator
  // and in netlist runs that reseed $urandom.
  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E3779B97F4A7C15 ^ {32'h5851F42D, seed};
    for (int i = 0; i < 8; i++)
      void'(random32());
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int per_mille);
    return (random32() % 1000) < per_mille;
  endfunction

  function automatic flit_t random_flit();
    flit_t value;
    for (int i = 0; i < 40; i++)
      value[32*i +: 32] = random32();
    return value;
  endfunction

  // ------------------------------------------------------------------
  // GF(2^10), p(x) = x^10 + x^3 + 1
  // ------------------------------------------------------------------

  function automatic symbol_t gf_mul(symbol_t a, symbol_t b);
    symbol_t product = '0;
    symbol_t shifted = a;
    for (int k = 0; k < 10; k++) begin
      if (b[k])
        product ^= shifted;
      shifted = {shifted[8:0], 1'b0} ^ (shifted[9] ? 10'h009 : 10'h000);
    end
    return product;
  endfunction

  function automatic symbol_t gf_power(symbol_t a, int exponent);
    symbol_t result = 10'd1;
    for (int k = 0; k < exponent; k++)
      result = gf_mul(result, a);
    return result;
  endfunction

  // ------------------------------------------------------------------
  // Symbols and fields
  // ------------------------------------------------------------------

  function automatic symbol_t get_symbol(flit_t f, int index);
    return f[10*index +: 10];
  endfunction

  function automatic flit_t set_symbol(flit_t f, int index, symbol_t value);
    f[10*index +: 10] = value;
    return f;
  endfunction

  function automatic bit [1:0] flit_kind(flit_t f);
    return f[1:0];
  endfunction

  function automatic seq_t flit_seq(flit_t f);
    return f[13:2];
  endfunction

  function automatic bit [1:0] flit_ack_kind(flit_t f);
    return f[15:14];
  endfunction

  function automatic seq_t flit_ack_seq(flit_t f);
    return f[27:16];
  endfunction

  // ------------------------------------------------------------------
  // RS(128,124) encoder and syndromes
  // ------------------------------------------------------------------

  // g(x) coefficients, index = degree
  function automatic void generator(output symbol_t g [5]);
    symbol_t root;
    g[0] = 10'd1;
    for (int d = 1; d < 5; d++)
      g[d] = '0;
    for (int j = 0; j < 4; j++) begin
      root = gf_power(10'h002, j);
      for (int d = 4; d >= 1; d--)
        g[d] = g[d-1] ^ gf_mul(g[d], root);
      g[0] = gf_mul(g[0], root);
    end
  endfunction

  function automatic flit_t rs_encode(flit_t f);
    symbol_t g [5];
    symbol_t r [4];
    symbol_t feedback;
    generator(g);
    for (int d = 0; d < 4; d++)
      r[d] = '0;
    for (int i = 0; i < 124; i++) begin
      feedback = get_symbol(f, i) ^ r[3];
      r[3] = r[2] ^ gf_mul(feedback, g[3]);
      r[2] = r[1] ^ gf_mul(feedback, g[2]);
      r[1] = r[0] ^ gf_mul(feedback, g[1]);
      r[0] = gf_mul(feedback, g[0]);
    end
    f = set_symbol(f, 124, r[3]);
    f = set_symbol(f, 125, r[2]);
    f = set_symbol(f, 126, r[1]);
    f = set_symbol(f, 127, r[0]);
    return f;
  endfunction

  function automatic symbol_t syndrome(flit_t f, int j);
    symbol_t root = gf_power(10'h002, j);
    symbol_t s = '0;
    for (int i = 0; i < 128; i++)
      s = gf_mul(s, root) ^ get_symbol(f, i);
    return s;
  endfunction

  // ------------------------------------------------------------------
  // CRC-32, polynomial 0x04C11DB7, not reflected
  // ------------------------------------------------------------------

  function automatic bit [31:0] crc_of(flit_t f);
    bit [31:0] register = 32'hFFFF_FFFF;
    bit feedback;
    for (int b = 0; b < 1208; b++) begin
      feedback = register[31] ^ f[b];
      register = {register[30:0], 1'b0};
      if (feedback)
        register ^= 32'h04C1_1DB7;
    end
    return ~register;
  endfunction

  function automatic flit_t place_crc(flit_t f);
    bit [31:0] crc = crc_of(f);
    for (int t = 0; t < 32; t++)
      f[1208 + t] = crc[31 - t];
    return f;
  endfunction

  function automatic bit crc_good(flit_t f);
    flit_t placed = place_crc(f);
    return placed[1239:1208] == f[1239:1208];
  endfunction

  // ------------------------------------------------------------------
  // Flit builders
  // ------------------------------------------------------------------

  function automatic flit_t make_flit(bit [1:0] kind, seq_t seq, bit [1:0] ack_kind,
                                      seq_t ack_seq, flit_t payload_source);
    flit_t f = '0;
    f[1207:30] = payload_source[1207:30];
    f[1:0]     = kind;
    f[13:2]    = seq;
    f[15:14]   = ack_kind;
    f[27:16]   = ack_seq;
    f[29:28]   = 2'b00;
    return rs_encode(place_crc(f));
  endfunction

  function automatic flit_t make_sequenced(seq_t seq);
    return make_flit(KIND_SEQUENCED, seq, ACKKIND_NONE, 12'd0, random_flit());
  endfunction

  function automatic flit_t make_control(bit [1:0] ack_kind, seq_t ack_seq);
    return make_flit(KIND_CONTROL, 12'd0, ack_kind, ack_seq, random_flit());
  endfunction

  // The request tag travels in the acknowledged-number field
  function automatic flit_t make_init(bit [1:0] kind, seq_t seq, seq_t tag);
    return make_flit(kind, seq, ACKKIND_NONE, tag, random_flit());
  endfunction

  // Fields that a receiver ignores get random values, so that a
  // receiver reading them is caught.
  function automatic flit_t add_ignored_noise(flit_t f);
    bit [1:0] kind = f[1:0];
    if (kind == KIND_CONTROL)
      f[13:2] = seq_t'(random32());
    else
      f[15:14] = 2'(random32());
    if (kind == KIND_SEQUENCED)
      f[27:16] = seq_t'(random32());
    f[29:28] = 2'(random32());
    return rs_encode(place_crc(f));
  endfunction

  // Configuration packet beat 0
  function automatic beat_t make_config(int window_limit, int retry_timeout, int idle_timer);
    beat_t b = '0;
    for (int i = 0; i < 20; i++)
      b[32*i +: 32] = random32();
    b[8:0]   = 9'(window_limit);
    b[15:9]  = 7'(random32());
    b[31:16] = 16'(retry_timeout);
    b[47:32] = 16'(idle_timer);
    return b;
  endfunction

  // ------------------------------------------------------------------
  // Sequence arithmetic
  // ------------------------------------------------------------------

  function automatic bit seq_behind(seq_t a, seq_t b);
    seq_t d = b - a;
    return d >= 1 && d <= 2047;
  endfunction

  function automatic bit seq_ahead(seq_t a, seq_t b);
    seq_t d = a - b;
    return d >= 1 && d <= 2047;
  endfunction

  // low <= x < high, modulo 4096
  function automatic bit seq_within(seq_t x, seq_t low, seq_t high);
    seq_t offset = x - low;
    seq_t span   = high - low;
    return offset < span;
  endfunction

  function automatic int seq_distance(seq_t low, seq_t high);
    seq_t d = high - low;
    return int'(d);
  endfunction

  // ------------------------------------------------------------------
  // Error patterns
  // ------------------------------------------------------------------

  // Symbol classes for error positions
  localparam int CLASS_HEADER  = 0;
  localparam int CLASS_PAYLOAD = 1;
  localparam int CLASS_CRC     = 2;
  localparam int CLASS_PARITY  = 3;
  localparam int CLASS_BEAT0   = 4;
  localparam int CLASS_BEAT1   = 5;
  localparam int CLASS_ANY     = 6;
  localparam int CLASS_COUNT   = 7;

  function automatic int class_symbol(int position_class);
    case (position_class)
      CLASS_HEADER:  return random_range(0, 2);
      CLASS_PAYLOAD: return random_range(3, 119);
      CLASS_CRC:     return random_range(120, 123);
      CLASS_PARITY:  return random_range(124, 127);
      CLASS_BEAT0:   return random_range(0, 63);
      CLASS_BEAT1:   return random_range(64, 127);
      default:       return random_range(0, 127);
    endcase
  endfunction

  // Adds errors of nonzero value in `count` distinct symbols
  function automatic flit_t add_symbol_errors(flit_t f, int count, int position_class);
    bit used [128];
    int index;
    symbol_t value;
    for (int i = 0; i < 128; i++)
      used[i] = 0;
    for (int e = 0; e < count; e++) begin
      do
        index = (e == 0) ? class_symbol(position_class) : class_symbol(count > 2 ? CLASS_ANY : position_class);
      while (used[index]);
      used[index] = 1;
      do
        value = symbol_t'(random32());
      while (value == 0);
      f = set_symbol(f, index, get_symbol(f, index) ^ value);
    end
    return f;
  endfunction

  // A wrong CRC field or message in a valid codeword
  function automatic flit_t corrupt_crc_only(flit_t f);
    int bit_index = random_range(30, 1239);
    f[bit_index] = ~f[bit_index];
    return rs_encode(f);
  endfunction

endpackage
