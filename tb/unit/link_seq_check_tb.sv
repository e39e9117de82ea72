// ------------------------------------------------------------------
// link_seq_check_tb.sv    unit testbench of the receive verdict
// ------------------------------------------------------------------

`timescale 1ns/1ps

module link_seq_check_tb;

  localparam logic [1:0] FLIT_SEQUENCED = 2'd0;
  localparam logic [1:0] FLIT_CONTROL   = 2'd1;
  localparam logic [1:0] FLIT_REQUEST   = 2'd2;
  localparam logic [1:0] FLIT_ANSWER    = 2'd3;
  localparam logic [1:0] HEADER_NONE    = 2'd0;
  localparam logic [1:0] HEADER_ACK     = 2'd1;
  localparam logic [1:0] HEADER_NAK     = 2'd2;
  localparam logic [1:0] OUT_ACK        = 2'd0;
  localparam logic [1:0] OUT_NAK        = 2'd1;
  localparam logic [1:0] OUT_REQUEST    = 2'd2;
  localparam logic [1:0] OUT_ANSWER     = 2'd3;

  logic         clk;
  logic         reset;
  logic         dec_valid;
  logic         dec_good_code;
  logic [31:0]  dec_crc_residue;
  logic [29:0]  dec_header;
  logic         dec_beat_valid;
  logic         dec_beat_first;
  logic [639:0] dec_beat_data;
  logic [11:0]  next_seq;
  logic [11:0]  oldest_seq;
  logic         init_retry;
  logic         tag_init;
  logic [639:0] tl_rx_data;
  logic         tl_rx_valid;
  logic         tl_rx_first;
  logic         tl_ack_valid;
  logic [1:0]   tl_ack_kind;
  logic [11:0]  tl_ack_seq;
  logic [11:0]  tl_ack_tag;
  logic         received_ack_valid;
  logic         received_ack_nak;
  logic [11:0]  received_ack_seq;
  logic         waiting;
  logic         busy;

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  seq_check dut (
    .clk                (clk),
    .reset              (reset),
    .check_enable       (1'b1),
    .dec_valid          (dec_valid),
    .dec_good_code      (dec_good_code),
    .dec_crc_residue    (dec_crc_residue),
    .dec_header         (dec_header),
    .dec_beat_valid     (dec_beat_valid),
    .dec_beat_first     (dec_beat_first),
    .dec_beat_data      (dec_beat_data),
    .next_seq           (next_seq),
    .oldest_seq         (oldest_seq),
    .init_retry         (init_retry),
    .tag_init           (tag_init),
    .tl_rx_data         (tl_rx_data),
    .tl_rx_valid        (tl_rx_valid),
    .tl_rx_first        (tl_rx_first),
    .tl_ack_valid       (tl_ack_valid),
    .tl_ack_kind        (tl_ack_kind),
    .tl_ack_seq         (tl_ack_seq),
    .tl_ack_tag         (tl_ack_tag),
    .received_ack_valid (received_ack_valid),
    .received_ack_nak   (received_ack_nak),
    .received_ack_seq   (received_ack_seq),
    .waiting            (waiting),
    .busy               (busy)
  );

  // ----------------------------------------------------------------
  // Scoreboards
  // ----------------------------------------------------------------
  // Each output is checked against a queue that the tests fill. ACKs
  // come from the coalescing model below, with the cycle of their raise.

  localparam int ACK_COUNT = 16;
  localparam int ACK_DELAY = 64;

  typedef struct {
    logic [11:0] seq;
    longint      raised;
  } ack_expected_t;

  logic [25:0]   acks_expected [$];
  ack_expected_t coalesced [$];
  logic [12:0]   passed_expected [$];
  logic [640:0]  beats_expected [$];
  logic [1:0]    out_kind [longint];
  int            errors;
  int            checked;
  int            acks_checked;
  longint        cycle;

  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // Every cycle from first to last carried a kind that goes ahead of an ACK
  function automatic bit held_by_higher(longint first, longint last);
    for (longint at = first; at <= last; at++)
      if (!out_kind.exists(at) || out_kind[at] == OUT_ACK)
        return 1'b0;
    return 1'b1;
  endfunction

  // An ACK raised in cycle r leaves tl_ack in r + 2, or later behind
  // higher kinds. A newer raise replaces one that is still pending.
  task automatic check_coalesced(logic [11:0] seq, longint now);
    while (coalesced.size() > 1 && coalesced[0].seq !== seq
           && held_by_higher(coalesced[0].raised + 2, coalesced[1].raised + 1))
      void'(coalesced.pop_front());
    if (coalesced.size() == 0) begin
      errors++;
      $display("ERROR cycle %0d: unexpected ACK %0d", now, seq);
      return;
    end
    if (seq !== coalesced[0].seq) begin
      errors++;
      $display("ERROR cycle %0d: ACK %0d, expected ACK %0d raised in cycle %0d",
               now, seq, coalesced[0].seq, coalesced[0].raised);
    end
    else if (now < coalesced[0].raised + 2 || !held_by_higher(coalesced[0].raised + 2, now - 1)) begin
      errors++;
      $display("ERROR cycle %0d: ACK %0d raised in cycle %0d is due in cycle %0d",
               now, seq, coalesced[0].raised, coalesced[0].raised + 2);
    end
    void'(coalesced.pop_front());
    acks_checked++;
  endtask

  always @(posedge clk) begin
    longint now;
    now = cycle + 1;
    if (!reset) begin
      if (tl_ack_valid) begin
        out_kind[now] = tl_ack_kind;
        if (tl_ack_kind == OUT_ACK) begin
          if (tl_ack_tag !== '0) begin
            errors++;
            $display("ERROR cycle %0d: ACK with tag %0d", now, tl_ack_tag);
          end
          check_coalesced(tl_ack_seq, now);
        end
        else if (acks_expected.size() == 0) begin
          errors++;
          $display("ERROR unexpected tl_ack kind %0d seq %0d tag %0d", tl_ack_kind, tl_ack_seq, tl_ack_tag);
        end
        else begin
          logic [25:0] head;
          head = acks_expected.pop_front();
          if ({tl_ack_kind, tl_ack_seq} !== head[25:12]
              || ((tl_ack_kind == OUT_REQUEST || tl_ack_kind == OUT_ANSWER) && tl_ack_tag !== head[11:0])) begin
            errors++;
            $display("ERROR tl_ack kind %0d seq %0d tag %0d, expected kind %0d seq %0d tag %0d",
                     tl_ack_kind, tl_ack_seq, tl_ack_tag, head[25:24], head[23:12], head[11:0]);
          end
        end
        checked++;
      end
      if (received_ack_valid) begin
        if (passed_expected.size() == 0 || {received_ack_nak, received_ack_seq} !== passed_expected[0]) begin
          errors++;
          $display("ERROR acknowledgment for the transmit side nak %b seq %0d", received_ack_nak, received_ack_seq);
        end
        if (passed_expected.size() != 0)
          void'(passed_expected.pop_front());
        checked++;
      end
      if (tl_rx_valid) begin
        if (beats_expected.size() == 0 || {tl_rx_first, tl_rx_data} !== beats_expected[0]) begin
          errors++;
          $display("ERROR tl_rx beat first %b", tl_rx_first);
        end
        if (beats_expected.size() != 0)
          void'(beats_expected.pop_front());
        checked++;
      end
    end
  end

  // ----------------------------------------------------------------
  // Coalescing model
  // ----------------------------------------------------------------
  // The tests tell the model what each verdict does. The count and the
  // delay follow the verdict cycle, in which dec_valid is high.

  typedef enum int {
    VERDICT_OTHER,
    VERDICT_IN_ORDER,
    VERDICT_DUPLICATE,
    VERDICT_CLEAR
  } verdict_t;

  verdict_t    verdicts [longint];
  logic [11:0] verdict_seq [longint];
  int          uncovered;
  longint      oldest_verdict;
  logic [11:0] last_forwarded;

  initial uncovered = 0;

  task automatic raise_coalesced(logic [11:0] seq, longint now);
    ack_expected_t entry;
    entry.seq    = seq;
    entry.raised = now;
    coalesced.push_back(entry);
    uncovered = 0;
  endtask

  always @(posedge clk) begin
    longint now;
    now = cycle + 1;
    if (reset)
      uncovered = 0;
    else if (verdicts.exists(now)) begin
      case (verdicts[now])
        VERDICT_IN_ORDER: begin
          last_forwarded = verdict_seq[now];
          uncovered++;
          if (uncovered == 1)
            oldest_verdict = now;
          if (uncovered == ACK_COUNT || now == oldest_verdict + ACK_DELAY)
            raise_coalesced(last_forwarded, now);
        end
        VERDICT_DUPLICATE:
          raise_coalesced(verdict_seq[now], now);
        VERDICT_CLEAR:
          uncovered = 0;
        default:
          if (uncovered != 0 && now == oldest_verdict + ACK_DELAY)
            raise_coalesced(last_forwarded, now);
      endcase
    end
    else if (uncovered != 0 && now == oldest_verdict + ACK_DELAY)
      raise_coalesced(last_forwarded, now);
  end

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------

  function automatic logic [639:0] random_beat();
    logic [639:0] value;
    for (int i = 0; i < 20; i++)
      value[i*32 +: 32] = $urandom;
    return value;
  endfunction

  task automatic expect_ack(logic [1:0] kind, logic [11:0] seq, logic [11:0] tag = '0);
    acks_expected.push_back({kind, seq, tag});
  endtask

  // One codeword at stage 10: beat 0 with the verdict inputs, beat 1 in
  // the next cycle, then idle cycles. The next verdict comes gap + 2
  // cycles later.
  task automatic deliver(logic [1:0] kind, logic [11:0] seq, logic [1:0] ack_kind, logic [11:0] ack_seq,
                         logic good = 1'b1, logic [31:0] residue = '0, logic forward = 1'b0, int gap = 3,
                         verdict_t verdict = VERDICT_OTHER);
    logic [639:0] beat0;
    logic [639:0] beat1;
    beat0        = random_beat();
    beat1        = random_beat();
    beat0[29:0]  = {2'($urandom), ack_seq, ack_kind, seq, kind};
    @(negedge clk);
    dec_valid       = 1'b1;
    dec_good_code   = good;
    dec_crc_residue = residue;
    dec_header      = beat0[29:0];
    dec_beat_valid  = 1'b1;
    dec_beat_first  = 1'b1;
    dec_beat_data   = beat0;
    verdicts[cycle + 1]    = forward ? VERDICT_IN_ORDER : verdict;
    verdict_seq[cycle + 1] = (verdict == VERDICT_DUPLICATE) ? duplicate_cover : seq;
    @(negedge clk);
    dec_valid       = 1'b0;
    dec_good_code   = 1'($urandom);
    dec_header      = 30'($urandom);
    dec_beat_first  = 1'b0;
    dec_beat_data   = beat1;
    if (forward) begin
      beats_expected.push_back({1'b1, beat0});
      beats_expected.push_back({1'b0, beat1});
    end
    idle(gap);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      dec_valid      = 1'b0;
      dec_beat_valid = 1'b0;
      dec_beat_first = 1'b0;
      init_retry     = 1'b0;
      dec_beat_data  = random_beat();
    end
  endtask

  task automatic sequenced(logic [11:0] seq, logic forward = 1'b0, int gap = 3);
    deliver(FLIT_SEQUENCED, seq, 2'($urandom), 12'($urandom), 1'b1, '0, forward, gap);
  endtask

  // A duplicate is answered at once with expected - 1
  logic [11:0] duplicate_cover;

  task automatic duplicate(logic [11:0] seq, logic [11:0] expected_less_one);
    duplicate_cover = expected_less_one;
    deliver(FLIT_SEQUENCED, seq, 2'($urandom), 12'($urandom), 1'b1, '0, 1'b0, 3, VERDICT_DUPLICATE);
  endtask

  // A request while not waiting drops the uncovered flits
  task automatic far_request(logic [11:0] seq, logic [11:0] tag, int gap = 3);
    deliver(FLIT_REQUEST, seq, HEADER_NONE, tag, 1'b1, '0, 1'b0, gap, VERDICT_CLEAR);
  endtask

  task automatic retry_pulse();
    @(negedge clk);
    init_retry = 1'b1;
    @(negedge clk);
    init_retry = 1'b0;
  endtask

  task automatic check(logic condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR %s", message);
    end
  endtask

  initial begin
    errors          = 0;
    checked         = 0;
    acks_checked    = 0;
    dec_valid       = 1'b0;
    dec_good_code   = 1'b0;
    dec_crc_residue = '0;
    dec_header      = '0;
    dec_beat_valid  = 1'b0;
    dec_beat_first  = 1'b0;
    dec_beat_data   = '0;
    init_retry      = 1'b0;
    tag_init        = 1'b1;
    next_seq        = 12'd0;
    oldest_seq      = 12'd0;
    reset           = 1'b1;
    repeat (4) @(negedge clk);
    expect_ack(OUT_REQUEST, 12'd0, 12'd0);
    reset    = 1'b0;
    tag_init = 1'b0;

    // first request after reset
    idle(4);
    check(waiting, "not waiting after reset");

    // while waiting: data, acknowledgments and bad flits are dropped quietly
    sequenced(12'd0);
    deliver(FLIT_CONTROL, 12'd0, HEADER_ACK, 12'd5);
    deliver(FLIT_CONTROL, 12'd0, HEADER_NAK, 12'd5);
    deliver(FLIT_SEQUENCED, 12'd3, HEADER_NONE, 12'd0, 1'b0);
    deliver(FLIT_SEQUENCED, 12'd3, HEADER_NONE, 12'd0, 1'b1, 32'h1);

    // an answer with another tag is ignored
    deliver(FLIT_ANSWER, 12'd77, HEADER_NONE, 12'd9);
    check(waiting, "wait ended by an answer with a wrong tag");

    // a repeated request advances the tag
    next_seq = 12'd0;
    expect_ack(OUT_REQUEST, 12'd0, 12'd1);
    retry_pulse();
    idle(3);

    // the answer to the first request is now stale
    deliver(FLIT_ANSWER, 12'd66, HEADER_NONE, 12'd0);
    check(waiting, "wait ended by the answer to an earlier request");

    // a request while waiting is only answered
    oldest_seq = 12'd0;
    expect_ack(OUT_ANSWER, 12'd0, 12'd33);
    deliver(FLIT_REQUEST, 12'd500, HEADER_NONE, 12'd33);
    check(waiting, "wait ended by a request");

    // the right answer ends the wait and sets expected
    deliver(FLIT_ANSWER, 12'd100, HEADER_NONE, 12'd1);
    check(!waiting, "still waiting after the answer");

    // in-order flits are forwarded and stay uncovered
    sequenced(12'd100, 1'b1);
    sequenced(12'd101, 1'b1);

    // a duplicate covers them with expected - 1 at once
    duplicate(12'd99, 12'd101);

    // a gap raises one NAK
    expect_ack(OUT_NAK, 12'd102);
    sequenced(12'd105);
    sequenced(12'd106);
    deliver(FLIT_SEQUENCED, 12'd102, HEADER_NONE, 12'd0, 1'b0);
    deliver(FLIT_SEQUENCED, 12'd102, HEADER_NONE, 12'd0, 1'b1, 32'h8000_0000);

    // the missing flit clears NAK-sent
    sequenced(12'd102, 1'b1);

    // an uncorrectable flit raises a NAK, a CRC error after it does not
    expect_ack(OUT_NAK, 12'd103);
    deliver(FLIT_SEQUENCED, 12'd103, HEADER_NONE, 12'd0, 1'b0);
    deliver(FLIT_CONTROL, 12'd0, HEADER_ACK, 12'd1, 1'b1, 32'h0001_0000);
    sequenced(12'd103, 1'b1);

    // a number 2048 ahead is handled as ahead
    expect_ack(OUT_NAK, 12'd104);
    sequenced(12'd104 + 12'd2048);
    sequenced(12'd104, 1'b1);

    // a number 2047 behind is a duplicate
    duplicate(12'd105 - 12'd2047, 12'd104);

    // acknowledgments go to the transmit side, other kinds do nothing
    passed_expected.push_back({1'b0, 12'd40});
    deliver(FLIT_CONTROL, 12'($urandom), HEADER_ACK, 12'd40);
    passed_expected.push_back({1'b1, 12'd41});
    deliver(FLIT_CONTROL, 12'($urandom), HEADER_NAK, 12'd41);
    deliver(FLIT_CONTROL, 12'($urandom), HEADER_NONE, 12'd42);
    deliver(FLIT_CONTROL, 12'($urandom), 2'd3, 12'd43);

    // an answer while not waiting is ignored
    deliver(FLIT_ANSWER, 12'd900, HEADER_NONE, 12'd1);
    sequenced(12'd105, 1'b1);

    // a far-end request: expected loaded, NAK-sent and the uncovered
    // flit dropped, answer with oldest and tag
    expect_ack(OUT_NAK, 12'd106);
    sequenced(12'd200);
    oldest_seq = 12'd321;
    expect_ack(OUT_ANSWER, 12'd321, 12'd17);
    far_request(12'd700, 12'd17);
    expect_ack(OUT_NAK, 12'd700);
    sequenced(12'd702);
    sequenced(12'd700, 1'b1);

    // back to back at the decoder rate: the sixteenth in-order flit
    // raises the ACK, then a framing error in the middle
    for (int i = 0; i < 20; i++)
      sequenced(12'd701 + 12'(i), 1'b1, 0);
    expect_ack(OUT_NAK, 12'd721);
    deliver(FLIT_SEQUENCED, 12'd721, HEADER_NONE, 12'd0, 1'b0, '0, 1'b0, 0);
    deliver(FLIT_SEQUENCED, 12'd722, HEADER_NONE, 12'd0, 1'b1, '0, 1'b0, 0);
    sequenced(12'd721, 1'b1, 0);
    expect_ack(OUT_ANSWER, 12'd321, 12'd18);
    far_request(12'd50, 12'd18, 0);
    idle(80);

    // the delay covers a single flit 64 cycles after its verdict
    sequenced(12'd50, 1'b1);
    idle(80);

    // and every flit forwarded since the oldest uncovered one
    sequenced(12'd51, 1'b1, 10);
    sequenced(12'd52, 1'b1, 10);
    sequenced(12'd53, 1'b1);
    idle(80);

    // an in-order flit in the cycle that ends the delay gives one ACK
    sequenced(12'd54, 1'b1, 62);
    sequenced(12'd55, 1'b1);
    idle(80);

    // a NAK leaves the count and the delay as they are
    sequenced(12'd56, 1'b1, 20);
    expect_ack(OUT_NAK, 12'd57);
    deliver(FLIT_SEQUENCED, 12'd57, HEADER_NONE, 12'd0, 1'b0);
    idle(80);

    // a NAK raised in the cycle that ends the delay leaves first
    sequenced(12'd57, 1'b1, 62);
    expect_ack(OUT_NAK, 12'd58);
    deliver(FLIT_SEQUENCED, 12'd58, HEADER_NONE, 12'd0, 1'b0);
    idle(80);

    // fifteen flits back to back wait for the delay
    for (int i = 0; i < 15; i++)
      sequenced(12'd58 + 12'(i), 1'b1, 0);
    idle(80);

    // seventeen: the count covers sixteen, the delay the last
    for (int i = 0; i < 17; i++)
      sequenced(12'd73 + 12'(i), 1'b1, 0);
    idle(80);

    // a duplicate covers the uncovered flits, and no delay ACK follows
    sequenced(12'd90, 1'b1);
    sequenced(12'd91, 1'b1);
    duplicate(12'd85, 12'd91);
    idle(80);

    // a far-end request in the cycle that ends the delay drops the ACK
    sequenced(12'd92, 1'b1, 62);
    oldest_seq = 12'd5;
    expect_ack(OUT_ANSWER, 12'd5, 12'd19);
    far_request(12'd300, 12'd19);
    idle(80);

    // a core reset drops the uncovered flit and starts a new wait with
    // the next tag
    sequenced(12'd300, 1'b1);
    idle(3);
    reset = 1'b1;
    idle(3);
    expect_ack(OUT_REQUEST, 12'd0, 12'd2);
    reset = 1'b0;
    idle(80);
    check(waiting, "not waiting after the second reset");

    // the answer to the last request of the previous life is ignored
    deliver(FLIT_ANSWER, 12'd88, HEADER_NONE, 12'd1);
    check(waiting, "wait ended by an answer of the previous life");

    // an answer and a repeated request due together leave in priority order
    oldest_seq = 12'd0;
    expect_ack(OUT_ANSWER, 12'd0, 12'd44);
    expect_ack(OUT_REQUEST, 12'd0, 12'd3);
    fork
      deliver(FLIT_REQUEST, 12'd9, HEADER_NONE, 12'd44);
      retry_pulse();
    join
    idle(4);
    deliver(FLIT_ANSWER, 12'd60, HEADER_NONE, 12'd3);
    check(!waiting, "wait not ended by the answer to the latest request");
    sequenced(12'd60, 1'b1);
    idle(80);

    // both resets together clear the tag
    reset    = 1'b1;
    tag_init = 1'b1;
    idle(4);
    expect_ack(OUT_REQUEST, 12'd0, 12'd0);
    reset    = 1'b0;
    tag_init = 1'b0;
    idle(6);

    if (acks_expected.size() != 0 || coalesced.size() != 0 || passed_expected.size() != 0
        || beats_expected.size() != 0) begin
      errors++;
      $display("ERROR outputs missing: %0d acknowledgments, %0d ACKs, %0d passed, %0d beats",
               acks_expected.size(), coalesced.size(), passed_expected.size(), beats_expected.size());
    end

    // The model must have raised every ACK that the tests aim at
    if (acks_checked != 13) begin
      errors++;
      $display("ERROR %0d coalesced ACKs checked, the tests raise 13", acks_checked);
    end
    $display("outputs checked %0d, coalesced ACKs %0d", checked, acks_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
