// ------------------------------------------------------------------
// decoder_tb.sv    unit testbench of the receive decoder
// ------------------------------------------------------------------

`timescale 1ns/1ps

module decoder_tb;

  localparam int VECTORS  = 400;
  localparam int FIELDS   = 27;
  localparam int SLOTS    = 64;
  localparam int LATENCY  = 10;
  localparam int WATCHDOG = 20000;

  // Field words of one vector
  localparam int FIELD_CLASS     = 2;
  localparam int FIELD_DECODABLE = 3;
  localparam int FIELD_RAW       = 4;
  localparam int FIELD_S0        = 5;
  localparam int FIELD_D         = 9;
  localparam int FIELD_N1        = 10;
  localparam int FIELD_N2        = 11;
  localparam int FIELD_SIGMA1    = 12;
  localparam int FIELD_C         = 13;
  localparam int FIELD_ROOT      = 14;
  localparam int FIELD_Z0        = 15;
  localparam int FIELD_X1        = 16;
  localparam int FIELD_X2        = 17;
  localparam int FIELD_Y1        = 18;
  localparam int FIELD_Y2        = 19;
  localparam int FIELD_SINGLE    = 20;
  localparam int FIELD_POSITION1 = 21;
  localparam int FIELD_POSITION2 = 22;
  localparam int FIELD_VALUE1    = 23;
  localparam int FIELD_VALUE2    = 24;
  localparam int FIELD_TERM      = 25;
  localparam int FIELD_RESIDUE   = 26;

  // Framing of a sent codeword
  localparam int FRAME_GOOD  = 0;
  localparam int FRAME_BEAT0 = 1;
  localparam int FRAME_BEAT1 = 2;

  logic [639:0] beats      [0:4*VECTORS-1];
  logic [31:0]  fields     [0:FIELDS*VECTORS-1];
  logic [31:0]  crc_terms  [0:123];
  logic [10:0]  quad_roots [0:1023];

  logic         clk;
  logic         reset;
  logic         early_q;
  logic [639:0] pcs_rx_data;
  logic         pcs_rx_valid;
  logic         dec_valid;
  logic         dec_good_code;
  logic [31:0]  dec_crc_residue;
  logic [29:0]  dec_header;
  logic         dec_beat_valid;
  logic         dec_beat_first;
  logic [639:0] dec_beat_data;
  logic         busy;

  real         period_ns;
  int          cycle;
  int          drive_cycle;
  int          errors;
  int          verdicts;
  int          good_verdicts;
  int          framing_verdicts;
  int          stage_checks;
  int          sent;
  int          back_to_back;
  int          latency_min;
  int          latency_max;
  int          in_flight [$];
  int          reset_cycle;
  logic [31:0] random_state;

  // Codeword whose beat 1 was on the pins in a cycle, modulo SLOTS
  int start_vector [0:SLOTS-1];
  int start_frame  [0:SLOTS-1];

  decoder #(
    .BEAT_SYMBOLS (64)
  ) dut (
    .clk             (clk),
    .reset           (reset),
    .check_enable    (1'b1),
    .early_q         (early_q),
    .pcs_rx_data     (pcs_rx_data),
    .pcs_rx_valid    (pcs_rx_valid),
    .dec_valid       (dec_valid),
    .dec_good_code   (dec_good_code),
    .dec_crc_residue (dec_crc_residue),
    .dec_header      (dec_header),
    .dec_beat_valid  (dec_beat_valid),
    .dec_beat_first  (dec_beat_first),
    .dec_beat_data   (dec_beat_data),
    .busy            (busy)
  );

  // ----------------------------------------------------------------
  // Clock and cycle count
  // ----------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Cycle n runs from edge n to edge n + 1. The checker at an edge sees
  // the cycle that ends there. The driver counts its own edges and
  // changes the inputs a quarter period after each, to stay clear of the
  // edge.
  initial cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  initial drive_cycle = 0;

  task automatic next_cycle();
    @(posedge clk);
    drive_cycle++;
    #(period_ns / 4.0);
  endtask

  // ----------------------------------------------------------------
  // Common functions
  // ----------------------------------------------------------------

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [639:0] random_beat();
    logic [639:0] beat;
    for (int w = 0; w < 20; w++)
      beat[32*w +: 32] = next_random();
    return beat;
  endfunction

  function automatic logic [31:0] field(input int vector, input int index);
    return fields[FIELDS*vector+index];
  endfunction

  function automatic logic readable(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic check_value(input string name, input int vector, input logic [31:0] seen, input logic [31:0] expected);
    stage_checks++;
    if (seen !== expected)
      fail($sformatf("vector %0d %s is %h, expected %h", vector, name, seen, expected));
  endtask

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------

  task automatic idle_cycle();
    next_cycle();
    early_q                         = 1'b0;
    pcs_rx_data                     = random_beat();
    pcs_rx_valid                    = next_random() % 4 == 0;
    start_vector[drive_cycle%SLOTS] = -1;
  endtask

  // A framing error keeps the data of the vector, so that only the
  // missing pcs_rx_valid can make the codeword uncorrectable.
  task automatic send(input int vector, input int frame);
    int last;
    next_cycle();
    early_q                         = 1'b1;
    pcs_rx_data                     = beats[4*vector];
    pcs_rx_valid                    = frame != FRAME_BEAT0;
    start_vector[drive_cycle%SLOTS] = -1;

    next_cycle();
    early_q                  = 1'b0;
    pcs_rx_data              = beats[4*vector+1];
    pcs_rx_valid             = frame != FRAME_BEAT1;
    last                     = drive_cycle;
    start_vector[last%SLOTS] = vector;
    start_frame[last%SLOTS]  = frame;
    in_flight.push_back(last);
    sent++;
  endtask

  // A synchronous reset drops every codeword in flight. The cycle in
  // which reset is first high still shows the old outputs.
  task automatic pulse_reset(input int cycles);
    next_cycle();
    reset        = 1'b1;
    early_q      = 1'b0;
    pcs_rx_valid = 1'b0;
    reset_cycle  = drive_cycle;
    while (in_flight.size() > 0 && in_flight[in_flight.size()-1] > drive_cycle - LATENCY)
      void'(in_flight.pop_back());
    start_vector[drive_cycle%SLOTS] = -1;
    for (int k = 1; k < cycles; k++) begin
      next_cycle();
      start_vector[drive_cycle%SLOTS] = -1;
    end
    next_cycle();
    reset                           = 1'b0;
    start_vector[drive_cycle%SLOTS] = -1;
  endtask

  // ----------------------------------------------------------------
  // Checker
  // ----------------------------------------------------------------

  // Vector whose beat 1 was on the pins k cycles before now, or -1 when
  // there is none or a reset dropped it
  function automatic int live_vector(input int now, input int k);
    int vector;
    vector = start_vector[(now-k+SLOTS)%SLOTS];
    if (now - k < reset_cycle && now > reset_cycle)
      vector = -1;
    return vector;
  endfunction

  function automatic logic framed(input int now, input int k);
    return start_frame[(now-k+SLOTS)%SLOTS] == FRAME_GOOD;
  endfunction

  // Value of a locator held as one-hot halves, or all ones when a half
  // is not one-hot
  function automatic logic [31:0] one_hot_value(input logic [31:0] high, input logic [31:0] low);
    logic [31:0] value;
    if ($countones(high) != 1 || $countones(low) != 1)
      return '1;
    value = '0;
    for (int k = 0; k < 32; k++) begin
      if (high[k])
        value[9:5] = 5'(k);
      if (low[k])
        value[4:0] = 5'(k);
    end
    return value;
  endfunction

  task automatic check_stages(input int now);
    int vector;
    int kind;

    // Stage 3
    vector = live_vector(now, 3);
    if (vector >= 0 && framed(now, 3)) begin
      check_value("S0", vector, 32'(dut.u_syndrome.syndromes[9:0]), field(vector, FIELD_S0));
      check_value("S1", vector, 32'(dut.u_syndrome.syndromes[19:10]), field(vector, FIELD_S0+1));
      check_value("S2", vector, 32'(dut.u_syndrome.syndromes[29:20]), field(vector, FIELD_S0+2));
      check_value("S3", vector, 32'(dut.u_syndrome.syndromes[39:30]), field(vector, FIELD_S0+3));
      check_value("raw residue", vector, dut.u_crc_check.message_residue, field(vector, FIELD_RAW));
    end

    // Stage 4
    vector = live_vector(now, 4);
    if (vector >= 0 && framed(now, 4)) begin
      check_value("D", vector, 32'(dut.u_solver.d_4), field(vector, FIELD_D));
      check_value("N1", vector, 32'(dut.u_solver.n1_4), field(vector, FIELD_N1));
      check_value("N2", vector, 32'(dut.u_solver.n2_4), field(vector, FIELD_N2));
    end

    // Stage 6
    vector = live_vector(now, 6);
    if (vector >= 0 && framed(now, 6)) begin
      check_value("sigma1", vector, 32'(dut.u_solver.sigma1_6), field(vector, FIELD_SIGMA1));
      check_value("c", vector, 32'(dut.u_solver.constant_6), field(vector, FIELD_C));
      check_value("S1/S0", vector, 32'(dut.u_solver.single_locator_6), field(vector, FIELD_SINGLE));
    end

    // Stage 7, z0 is only defined for c of trace 0
    vector = live_vector(now, 7);
    if (vector >= 0 && framed(now, 7) && field(vector, FIELD_ROOT) != 0)
      check_value("z0", vector, 32'(dut.u_solver.z0_7), field(vector, FIELD_Z0));

    // Stage 8, the first slot carries the single error when there is one.
    // Locators are held as two one-hot halves.
    vector = live_vector(now, 8);
    if (vector >= 0 && framed(now, 8)) begin
      kind = int'(field(vector, FIELD_CLASS));
      if (kind == 1) begin
        check_value("X single", vector, one_hot_value(dut.u_solver.locator_first_high, dut.u_solver.locator_first_low), field(vector, FIELD_SINGLE));
        check_value("Y single", vector, 32'(dut.u_solver.value_first_8), field(vector, FIELD_S0));
      end
      else if (field(vector, FIELD_ROOT) != 0) begin
        check_value("X1", vector, one_hot_value(dut.u_solver.locator_first_high, dut.u_solver.locator_first_low), field(vector, FIELD_X1));
        check_value("Y1", vector, 32'(dut.u_solver.value_first_8), field(vector, FIELD_Y1));
      end
      if (field(vector, FIELD_ROOT) != 0) begin
        check_value("X2", vector, one_hot_value(dut.u_solver.locator_second_high, dut.u_solver.locator_second_low), field(vector, FIELD_X2));
        check_value("Y2", vector, 32'(dut.u_solver.value_second_8), field(vector, FIELD_Y2));
      end
    end

    // Stage 9, values of unused corrections are 0
    vector = live_vector(now, 9);
    if (vector >= 0 && framed(now, 9)) begin
      check_value("decodable", vector, 32'(dut.u_solver.decodable), field(vector, FIELD_DECODABLE));
      check_value("value 1", vector, 32'(dut.u_solver.value_first), field(vector, FIELD_VALUE1));
      check_value("value 2", vector, 32'(dut.u_solver.value_second), field(vector, FIELD_VALUE2));
      if (field(vector, FIELD_VALUE1) != 0)
        check_value("position 1", vector, 32'(dut.u_solver.position_first), field(vector, FIELD_POSITION1));
      if (field(vector, FIELD_VALUE2) != 0)
        check_value("position 2", vector, 32'(dut.u_solver.position_second), field(vector, FIELD_POSITION2));
    end
  endtask

  task automatic check_outputs(input int now);
    int   vector;
    int   previous;
    logic due_first;
    logic due_second;
    logic due_busy;
    logic decodable;

    vector     = live_vector(now, LATENCY);
    previous   = live_vector(now, LATENCY + 1);
    due_first  = vector >= 0;
    due_second = previous >= 0;

    // A codeword is in flight from the cycle of beat 1 to that of its
    // last output beat.
    due_busy = 1'b0;
    for (int k = 0; k <= LATENCY + 1; k++)
      if (live_vector(now, k) >= 0)
        due_busy = 1'b1;
    if (busy !== due_busy)
      fail($sformatf("busy is %b, expected %b", busy, due_busy));

    if (dec_valid !== due_first)
      fail($sformatf("dec_valid is %b, expected %b", dec_valid, due_first));
    if (dec_beat_valid !== (due_first || due_second))
      fail($sformatf("dec_beat_valid is %b, expected %b", dec_beat_valid, due_first || due_second));
    if (dec_beat_first !== due_first)
      fail($sformatf("dec_beat_first is %b, expected %b", dec_beat_first, due_first));

    // Latency from the cycle of beat 1, measured on every verdict
    if (dec_valid === 1'b1 && in_flight.size() > 0) begin
      latency_min = now - in_flight[0] < latency_min ? now - in_flight[0] : latency_min;
      latency_max = now - in_flight[0] > latency_max ? now - in_flight[0] : latency_max;
      void'(in_flight.pop_front());
    end

    // Verdict and beat 0
    if (due_first && dec_valid === 1'b1) begin
      verdicts++;
      if (!framed(now, LATENCY)) begin
        framing_verdicts++;
        if (dec_good_code !== 1'b0)
          fail($sformatf("vector %0d with a framing error is decodable", vector));
      end
      else begin
        if (field(vector, FIELD_DECODABLE) != 0 && field(vector, FIELD_RESIDUE) == 0)
          good_verdicts++;
        decodable = field(vector, FIELD_DECODABLE) != 0;
        if (dec_good_code !== decodable)
          fail($sformatf("vector %0d dec_good_code is %b", vector, dec_good_code));
        if (dec_crc_residue !== field(vector, FIELD_RESIDUE))
          fail($sformatf("vector %0d residue is %h, expected %h", vector, dec_crc_residue, field(vector, FIELD_RESIDUE)));
        if ((dec_crc_residue ^ field(vector, FIELD_RAW)) !== field(vector, FIELD_TERM))
          fail($sformatf("vector %0d CRC term differs", vector));
        if (dec_header !== beats[4*vector+2][29:0])
          fail($sformatf("vector %0d header is %h", vector, dec_header));
        if (dec_beat_data !== beats[4*vector+2])
          fail($sformatf("vector %0d corrected beat 0 differs", vector));
      end
    end

    // Beat 1
    if (due_second && !due_first && dec_beat_valid === 1'b1) begin
      if (framed(now, LATENCY + 1) && dec_beat_data !== beats[4*previous+3])
        fail($sformatf("vector %0d corrected beat 1 differs", previous));
    end
  endtask

  always @(posedge clk) begin
    if (cycle > 2) begin
      check_stages(cycle);
      check_outputs(cycle);
    end
  end

  // ----------------------------------------------------------------
  // Tables
  // ----------------------------------------------------------------

  task automatic check_tables();
    logic [9:0]  root;
    logic        trace;
    logic [31:0] weight;

    for (int c = 0; c < 1024; c++) begin
      for (int n = 0; n < 10; n++)
        root[n] = ^(10'(c) & fec_pkg::ROOT_MASK[10*n +: 10]);
      trace = ^(10'(c) & fec_pkg::TRACE_MASK);
      if (trace !== !quad_roots[c][10])
        fail($sformatf("trace of %0d is %b", c, trace));
      if (quad_roots[c][10] && root !== quad_roots[c][9:0])
        fail($sformatf("root of %0d is %h, expected %h", c, root, quad_roots[c][9:0]));
    end

    // Symbol i has position 127 - i
    for (int i = 0; i < 124; i++) begin
      for (int n = 0; n < 32; n++)
        weight[n] = fec_pkg::ERROR_WEIGHT[128*n+127-i];
      if (weight !== crc_terms[i])
        fail($sformatf("CRC weight of symbol %0d is %h, expected %h", i, weight, crc_terms[i]));
    end
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    int order [0:VECTORS-1];
    int swap;
    int other;
    int gap;
    int frame;

    // Vectors, run from the repository root
    if (!readable("tests/cases/dec_beats.hex") || !readable("tests/cases/dec_fields.hex") ||
        !readable("tests/cases/crc_terms.hex") || !readable("tests/cases/quad_root.hex")) begin
      $display("ERROR: the vectors in tests/cases cannot be read");
      $display("BENCH FAIL");
      $finish;
    end
    else begin
      $readmemh("tests/cases/dec_beats.hex", beats);
      $readmemh("tests/cases/dec_fields.hex", fields);
      $readmemh("tests/cases/crc_terms.hex", crc_terms);
      $readmemh("tests/cases/quad_root.hex", quad_roots);
    end

    random_state     = 32'h1280_7124;
    errors           = 0;
    verdicts         = 0;
    good_verdicts    = 0;
    framing_verdicts = 0;
    stage_checks     = 0;
    sent             = 0;
    back_to_back     = 0;
    latency_min      = WATCHDOG;
    latency_max      = 0;
    reset_cycle      = -SLOTS;
    for (int k = 0; k < SLOTS; k++) begin
      start_vector[k] = -1;
      start_frame[k]  = FRAME_GOOD;
    end

    reset        = 1'b1;
    early_q      = 1'b0;
    pcs_rx_valid = 1'b0;
    pcs_rx_data  = '0;
    repeat (4) next_cycle();
    reset = 1'b0;

    check_tables();

    // Every vector in order, back to back
    for (int vector = 0; vector < VECTORS; vector++) begin
      send(vector, FRAME_GOOD);
      back_to_back++;
    end
    repeat (LATENCY + 4) idle_cycle();

    // Shuffled, with gaps, stray valid beats and framing errors
    for (int k = 0; k < VECTORS; k++)
      order[k] = k;
    for (int k = VECTORS - 1; k > 0; k--) begin
      other        = int'(next_random() % (k + 1));
      swap         = order[k];
      order[k]     = order[other];
      order[other] = swap;
    end
    for (int k = 0; k < VECTORS; k++) begin
      gap = int'(next_random() % 8);
      if (gap > 4)
        gap = 0;
      frame = FRAME_GOOD;
      if (next_random() % 10 == 0)
        frame = next_random() % 2 == 0 ? FRAME_BEAT0 : FRAME_BEAT1;
      repeat (gap) idle_cycle();
      if (gap == 0)
        back_to_back++;
      send(order[k], frame);
      if (k == VECTORS / 2) begin
        send(order[k], FRAME_GOOD);
        pulse_reset(3);
        repeat (2) idle_cycle();
      end
    end
    repeat (LATENCY + 4) idle_cycle();

    $display("codewords sent %0d, back to back %0d", sent, back_to_back);
    $display("verdicts %0d, good %0d, framing errors %0d, stage values checked %0d", verdicts, good_verdicts, framing_verdicts, stage_checks);
    $display("latency from beat 1 at the pins to dec_valid: %0d to %0d cycles", latency_min, latency_max);
    if (errors == 0 && verdicts > VECTORS && framing_verdicts > 0 && latency_max == LATENCY && latency_min == LATENCY)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // ----------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------

  always @(posedge clk) begin
    if (cycle > WATCHDOG) begin
      $display("ERROR: watchdog after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
