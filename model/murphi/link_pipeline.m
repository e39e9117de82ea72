-- ------------------------------------------------------------------
-- link_pipeline.m    seq_check and replay_ctrl, cycle by cycle
-- ------------------------------------------------------------------

-- ==================================================================
-- Sizes and protocol variants
-- ==================================================================

const
  SEQUENCE_COUNT : 4;
  SLOT_COUNT     : 2;
  BUFFER_BEATS   : 3;
  RETRY_TIMEOUT  : 3;
  QUEUE_LIMIT    : 2;

  -- Cycles from tl_ack to the first offer of its flit, 0 or 1. With 1
  -- the transaction layer registers tl_ack once.
  TL_LAG         : 0;

  -- Flits from tl_ack that replay_ctrl counts before it stops counting
  -- down, and cycles after tl_ack until an idle cycle clears the count
  FLIT_LIMIT     : 3;
  FLIT_SETTLE    : 2;

  -- Acknowledgment coalescing, 16 flits and 64 cycles in the block
  ACK_COUNT      : 2;
  ACK_DELAY      : 4;

  -- Each switch set to false restores an earlier rule. The
  -- checked build sets all of them.
  REQUEST_CLEARS_ACKS : true;
  CONTROL_BEFORE_DATA : true;
  POST_REPLAY_HOLD    : true;
  HOLD_WAITS_FOR_ROOM : true;
  CLOSE_SEES_VALID    : true;
  REPLAY_ENDS_AT_PCS  : true;
  OPEN_AFTER_SEQ      : true;
  DRAIN_CYCLE         : true;
  UNCOVERED_IS_WORK   : true;
  REPEAT_VOIDS_ANSWER : true;
  REPLAY_WAITS_FOR_FLIT : true;

type
  sequence  : 0 .. SEQUENCE_COUNT - 1;
  slot      : 0 .. SLOT_COUNT - 1;
  beat      : 0 .. 1;
  occupancy : 0 .. BUFFER_BEATS;
  limit     : 1 .. SLOT_COUNT;
  amount    : 0 .. SLOT_COUNT + 1;

  replay_phase  : enum { IDLE, PENDING, ACTIVE, DRAINING };
  gate_state    : enum { GATE_OPEN, GATE_DRAIN, GATE_CLOSED };
  verdict_kind  : enum { NO_VERDICT, IN_ORDER, DUPLICATE, GAP, UNDECODABLE,
                         GOT_ACK, GOT_NAK, GOT_REQUEST, FRESH_ANSWER,
                         STALE_ANSWER, EMPTY_CONTROL };
  offer_kind    : enum { NO_OFFER, OFFER_SEQUENCED, OFFER_CONTROL,
                         OFFER_CONFIG, OFFER_SECOND };
  ack_kind      : enum { NO_ACK, OUT_ANSWER, OUT_REQUEST, OUT_NAK, OUT_ACK };
  received_kind : enum { NO_RECEIVED, RECEIVED_ACK, RECEIVED_NAK };

var
  -- seq_check
  waiting       : boolean;
  nak_sent      : boolean;
  answer_due    : boolean;
  request_due   : boolean;
  nak_due       : boolean;
  ack_due       : boolean;
  tl_ack        : ack_kind;
  received      : received_kind;
  received_seq  : sequence;
  verdict_last  : boolean;
  uncovered     : 0 .. ACK_COUNT - 1;
  age           : 1 .. ACK_DELAY;

  -- replay_ctrl
  next          : sequence;
  oldest        : sequence;
  window_limit  : limit;
  timer         : 0 .. RETRY_TIMEOUT - 1;
  init_retry    : boolean;
  phase         : replay_phase;
  read_pointer  : sequence;
  read_beat     : beat;
  read_stop     : sequence;
  request_stop  : sequence;
  hold          : boolean;
  flit_count    : 0 .. FLIT_LIMIT;
  flit_settle   : 0 .. FLIT_SETTLE;
  ready         : boolean;
  open          : boolean;

  -- replay_store and transmit buffer
  second_due    : boolean;
  second_store  : boolean;
  second_send   : boolean;
  second_number : sequence;
  input_valid   : boolean;
  input_beat    : beat;
  input_store   : boolean;
  input_send    : boolean;
  input_number  : sequence;
  read_valid    : boolean;
  buffer        : occupancy;
  memory        : array [beat] of array [slot] of sequence;

  -- link_config, fields taken from the tl_tx input register
  config_load   : boolean;
  config_value  : limit;

  -- gate_ctrl
  gate          : gate_state;
  rx_open       : boolean;
  valid_q       : boolean;
  woken         : boolean;

  -- transaction layer and checks
  control_queue : 0 .. QUEUE_LIMIT;
  starved       : boolean;

-- ==================================================================
-- Functions
-- ==================================================================

function plus(a : sequence; b : 0 .. SEQUENCE_COUNT) : sequence;
begin
  return (a + b) % SEQUENCE_COUNT;
end;

function distance(a : sequence; b : sequence) : sequence;
begin
  return (b + SEQUENCE_COUNT - a) % SEQUENCE_COUNT;
end;

function outstanding() : 0 .. SEQUENCE_COUNT;
begin
  return distance(oldest, next);
end;

function region_idle() : boolean;
begin
  return outstanding() = 0 & phase = IDLE & !hold & !second_due
       & !input_valid & !read_valid & buffer = 0 & !waiting
       & !answer_due & !request_due & !nak_due & !ack_due
       & tl_ack = NO_ACK & received = NO_RECEIVED & !verdict_last
       & !init_retry
       & (!UNCOVERED_IS_WORK | uncovered = 0);
end;

procedure copy(var target : sequence; source : sequence);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

procedure clear_memory();
begin
  for b : beat do
    for k : slot do
      undefine memory[b][k];
    end;
  end;
end;

-- Reset values, as seen in the first cycle after the reset ends
procedure reset_block();
begin
  waiting := true;
  nak_sent := false;
  answer_due := false;
  request_due := true;
  nak_due := false;
  ack_due := false;
  tl_ack := NO_ACK;
  received := NO_RECEIVED;
  undefine received_seq;
  verdict_last := false;
  uncovered := 0;
  undefine age;

  next := 0;
  oldest := 0;
  window_limit := SLOT_COUNT;
  timer := 0;
  init_retry := false;
  phase := IDLE;
  undefine read_pointer;
  undefine read_beat;
  undefine read_stop;
  undefine request_stop;
  hold := false;
  flit_count := 0;
  flit_settle := 0;
  ready := false;
  open := false;

  second_due := false;
  undefine second_store;
  undefine second_send;
  undefine second_number;
  input_valid := false;
  undefine input_beat;
  undefine input_store;
  undefine input_send;
  undefine input_number;
  read_valid := false;
  buffer := 0;
  clear_memory();

  config_load := false;
  undefine config_value;

  gate := GATE_OPEN;
  rx_open := true;
  valid_q := false;
  woken := false;
  control_queue := 0;
  starved := false;
end;

startstate "after reset"
begin
  reset_block();
end;

-- ==================================================================
-- One clk_core cycle
-- ==================================================================

ruleset verdict : verdict_kind; number : amount; offer : offer_kind;
        config : limit; pcs_ready : boolean; close : boolean do

  rule "cycle"
    -- Environment: one verdict every second cycle, legal transfers,
    -- a transaction layer that sends its waiting flits first. An answer
    -- with the latest tag comes only after that request has left.
    (verdict = NO_VERDICT | !verdict_last)
    & (verdict != FRESH_ANSWER | !request_due)
    & ((verdict = GOT_ACK & number <= outstanding())
       | (verdict = GOT_NAK & number <= outstanding() + 1)
       | (verdict != GOT_ACK & verdict != GOT_NAK & number = 0))
    & (offer = OFFER_CONFIG | config = SLOT_COUNT)
    & (second_due = (offer = OFFER_SECOND))
    & (!CONTROL_BEFORE_DATA | control_queue = 0 | second_due | offer = OFFER_CONTROL)
    & (!close | (region_idle() & gate = GATE_OPEN & !valid_q
                 & (!CLOSE_SEES_VALID | offer = NO_OFFER)))
  ==>
  var moved_first    : boolean;
  var moved_second   : boolean;
  var clocked        : boolean;
  var out            : ack_kind;
  var retired        : boolean;
  var nak_replay     : boolean;
  var running        : boolean;
  var expire         : boolean;
  var want           : boolean;
  var reading        : boolean;
  var writing        : boolean;
  var stored         : boolean;
  var count          : 0 .. SEQUENCE_COUNT;
  var arriving       : 0 .. 2;
  var new_waiting    : boolean;
  var new_next       : sequence;
  var new_oldest     : sequence;
  var new_limit      : limit;
  var new_timer      : 0 .. RETRY_TIMEOUT - 1;
  var new_phase      : replay_phase;
  var new_hold       : boolean;
  var new_gate       : gate_state;
  var new_buffer     : 0 .. BUFFER_BEATS + 2;
  var room           : boolean;
  var previous       : sequence;
  var idle_before    : boolean;
  var rx_clocked     : boolean;
  var delay_ends     : boolean;
  var nak_raised     : boolean;
  var on_port        : ack_kind;
  var in_transfer    : boolean;
  var flit_expected  : boolean;
  var flit_base      : 0 .. FLIT_LIMIT;
  begin
    idle_before := region_idle();
    on_port := tl_ack;
    in_transfer := second_due;
    flit_expected := REPLAY_WAITS_FOR_FLIT & (on_port != NO_ACK | flit_count > 0);

    -- Transfer handshake
    moved_first := ready & (offer = OFFER_SEQUENCED | offer = OFFER_CONTROL | offer = OFFER_CONFIG);
    moved_second := ready & offer = OFFER_SECOND;
    if offer = OFFER_SECOND then
      assert ready "tl_tx_ready fell between the two beats of a transfer";
    end;
    if moved_second & second_send & !second_store then
      starved := false;
      if control_queue > 0 then
        control_queue := control_queue - 1;
      end;
    end;
    clocked := gate != GATE_CLOSED | valid_q;
    if !clocked then
      assert offer = NO_OFFER | !ready "beat taken while the replay gate is closed";
    end;

    -- Acknowledgment output, highest pending first
    if answer_due then
      out := OUT_ANSWER;
      answer_due := false;
    elsif request_due then
      out := OUT_REQUEST;
      request_due := false;
    elsif nak_due then
      out := OUT_NAK;
      nak_due := false;
    elsif ack_due then
      out := OUT_ACK;
      ack_due := false;
    else
      out := NO_ACK;
    end;

    -- Window retirement from the registered ACK or NAK
    new_next := next;
    new_oldest := oldest;
    retired := false;
    nak_replay := false;
    if clocked then
      switch received
        case RECEIVED_ACK:
          if outstanding() > 0 & distance(oldest, received_seq) < outstanding() then
            new_oldest := plus(received_seq, 1);
            retired := true;
            cover "ACK retires during a replay" phase = ACTIVE;
            cover "ACK retires in the cycle the timer expires" phase = IDLE & timer = RETRY_TIMEOUT - 1;
          end;
        case RECEIVED_NAK:
          if distance(oldest, received_seq) <= outstanding() then
            new_oldest := received_seq;
            retired := received_seq != oldest;
            nak_replay := received_seq != next;
            cover "NAK during a replay" phase = ACTIVE;
            cover "NAK during the post-replay hold" hold;
          end;
      end;
    end;
    count := distance(new_oldest, new_next);

    -- Retry timer
    running := phase = IDLE & (count > 0 | waiting);
    expire := clocked & running & timer = RETRY_TIMEOUT - 1 & !retired;
    new_timer := timer;
    if clocked then
      if retired | !running | expire then
        new_timer := 0;
      else
        new_timer := timer + 1;
      end;
    end;

    -- Verdict stage
    new_waiting := waiting;
    nak_raised := false;
    received := NO_RECEIVED;
    undefine received_seq;
    switch verdict
      case IN_ORDER:
        if !waiting then
          nak_sent := false;
        end;
      case DUPLICATE:
        if !waiting then
          ack_due := true;
        end;
      case GAP, UNDECODABLE:
        if !waiting & !nak_sent then
          assert !nak_due "NAK lost";
          nak_due := true;
          nak_sent := true;
          nak_raised := true;
        end;
      case GOT_ACK:
        if !waiting then
          received := RECEIVED_ACK;
          received_seq := (oldest + number + SEQUENCE_COUNT - 1) % SEQUENCE_COUNT;
        end;
      case GOT_NAK:
        if !waiting then
          received := RECEIVED_NAK;
          received_seq := (oldest + number + SEQUENCE_COUNT - 1) % SEQUENCE_COUNT;
        end;
      case GOT_REQUEST:
        assert !answer_due "initialization answer lost";
        answer_due := true;
        if !waiting then
          nak_sent := false;
          if REQUEST_CLEARS_ACKS then
            nak_due := false;
            ack_due := false;
          end;
        end;
      case FRESH_ANSWER:
        cover "answer in the cycle the timer expires" waiting & expire;
        cover "answer in the cycle of a repeated request" waiting & init_retry;
        if waiting & (!init_retry | !REPEAT_VOIDS_ANSWER) then
          new_waiting := false;
          nak_sent := false;
        end;
    end;

    -- Acknowledgment coalescing. A verdict implies that pcs_rx_early
    -- opened the rx gate before it, so seq_check is clocked in that
    -- cycle; otherwise only while the rx gate is open.
    rx_clocked := rx_open | verdict != NO_VERDICT;
    delay_ends := rx_clocked & uncovered > 0 & age = ACK_DELAY;
    if !waiting & verdict = GOT_REQUEST & REQUEST_CLEARS_ACKS then
      cover "delay ends with a request" delay_ends;
      uncovered := 0;
      undefine age;
    elsif !waiting & verdict = DUPLICATE then
      cover "duplicate with uncovered flits" uncovered > 0;
      uncovered := 0;
      undefine age;
    elsif !waiting & verdict = IN_ORDER & (uncovered + 1 = ACK_COUNT | delay_ends) then
      cover "ACK by count" uncovered + 1 = ACK_COUNT;
      cover "delay ends with an in-order verdict" delay_ends;
      ack_due := true;
      uncovered := 0;
      undefine age;
    elsif delay_ends then
      cover "ACK by delay" true;
      cover "ACK by delay beside a NAK" nak_raised;
      ack_due := true;
      uncovered := 0;
      undefine age;
    elsif !waiting & verdict = IN_ORDER then
      if uncovered = 0 then
        age := 1;
      else
        age := age + 1;
      end;
      uncovered := uncovered + 1;
    elsif uncovered > 0 & rx_clocked then
      age := age + 1;
    end;

    verdict_last := verdict != NO_VERDICT;

    -- Repeated request, raised in the cycle after the expiry
    if init_retry & waiting then
      assert !request_due "initialization request lost";
      request_due := true;
    end;
    init_retry := expire & waiting;
    tl_ack := out;

    -- Configuration, taken from the input register in the cycle after
    -- beat 0 moves and applied at the end of that cycle
    new_limit := window_limit;
    if config_load then
      new_limit := config_value;
      cover "window limit lowered below the count" config_value < outstanding();
      config_load := false;
      undefine config_value;
    end;

    -- Transfer acceptance
    stored := false;
    if moved_first then
      second_due := true;
      second_store := false;
      second_send := offer != OFFER_CONFIG;
      undefine second_number;
      if offer = OFFER_SEQUENCED then
        assert phase != ACTIVE & phase != DRAINING "codeword stored during a replay";
        if CONTROL_BEFORE_DATA then
          assert control_queue = 0 "sequenced codeword ahead of a waiting flit";
        end;
        cover "sequenced codeword in the cycle of tl_ack" TL_LAG = 0 | on_port != NO_ACK;
        cover "sequenced codeword discarded" !open;
        cover "sequenced codeword stored as the gate opens" open & woken;
        if open then
          stored := true;
          second_store := true;
          second_number := next;
          new_next := plus(next, 1);
        else
          second_send := false;
        end;
      end;
      if offer = OFFER_CONFIG then
        config_load := true;
        config_value := config;
      end;
    end;

    -- Post-replay hold
    new_hold := hold;
    if moved_second | (ready & offer = NO_OFFER) then
      new_hold := false;
      cover "hold ends on an idle cycle" hold & !moved_second;
      cover "hold ends on a codeword" hold & moved_second;
    end;

    -- Replay state machine
    new_phase := phase;
    reading := false;
    count := distance(new_oldest, new_next);
    if clocked then
      want := phase = PENDING | (phase = IDLE & (nak_replay | (expire & !waiting)));

      -- A pending replay is dropped once every entry that it covers is
      -- retired, and a NAK that leaves entries renews it.
      if phase = PENDING & !nak_replay & distance(oldest, new_oldest) >= distance(oldest, request_stop) then
        cover "pending replay dropped with a codeword stored since" count > 0;
        want := false;
      end;

      if phase = ACTIVE then
        room := buffer + (input_valid & input_send ? 1 : 0) + (read_valid ? 1 : 0) + 1 <= BUFFER_BEATS;
        if room then
          reading := true;
        end;
      elsif phase = DRAINING then
        new_phase := DRAINING;
      elsif want & count > 0 then
        if phase = IDLE | nak_replay then
          request_stop := next;
        end;
        cover "replay kept back for a flit" flit_expected & !new_hold & !moved_first;
        if !new_hold & !moved_first & !flit_expected then
          assert !starved "replay starts before the control flit that waited for the last one";
          assert control_queue = 0 "replay starts before the control flit that waits";
          cover "replay starts in the cycle of beat 1" moved_second;
          cover "replay of a full window" count = SLOT_COUNT;
          new_phase := ACTIVE;
          read_pointer := new_oldest;
          read_beat := 0;
          read_stop := new_next;
          undefine request_stop;
        else
          new_phase := PENDING;
        end;
      else
        new_phase := IDLE;
        undefine request_stop;
      end;
    end;

    -- SRAM access
    writing := input_valid & input_store;
    if reading then
      cover "replay read beside a write of the other bank" writing;
      cover "replay reads a retired codeword" distance(new_oldest, read_pointer) >= count;
      assert !(writing & input_beat = read_beat) "SRAM read and written in one cycle";
      assert !isundefined(memory[read_beat][read_pointer % SLOT_COUNT]) "replay reads an empty slot";
      assert memory[read_beat][read_pointer % SLOT_COUNT] = read_pointer "replay reads a foreign codeword";
      assert distance(read_pointer, read_stop) > 0 "replay beyond next - 1";
    end;
    if writing then
      if !isundefined(memory[input_beat][input_number % SLOT_COUNT]) then
        previous := memory[input_beat][input_number % SLOT_COUNT];
        assert previous = input_number | distance(oldest, previous) >= outstanding() "outstanding slot overwritten";
      end;
      memory[input_beat][input_number % SLOT_COUNT] := input_number;
    end;
    if reading then
      if read_beat = 1 then
        read_pointer := plus(read_pointer, 1);
        if read_pointer = read_stop then
          new_phase := DRAINING;
          undefine read_pointer;
          undefine read_stop;
        end;
      end;
      if new_phase = ACTIVE then
        read_beat := 1 - read_beat;
      else
        undefine read_beat;
      end;
    end;

    -- Transmit buffer
    arriving := (input_valid & input_send ? 1 : 0) + (read_valid ? 1 : 0);
    new_buffer := buffer + arriving;
    if pcs_ready & buffer > 0 then
      new_buffer := new_buffer - 1;
    end;
    assert new_buffer <= BUFFER_BEATS "transmit buffer overflow";
    buffer := new_buffer;
    read_valid := reading;

    -- The replay ends when the PCS takes its last beat
    if new_phase = DRAINING & (!REPLAY_ENDS_AT_PCS | (!read_valid & buffer = 0)) then
      new_phase := IDLE;
      new_hold := POST_REPLAY_HOLD;
      new_timer := 0;
      starved := control_queue > 0;
    end;

    -- Input registers
    if moved_first then
      input_valid := true;
      input_beat := 0;
      input_store := stored;
      input_send := second_send;
      copy(input_number, second_number);
    elsif moved_second then
      input_valid := true;
      input_beat := 1;
      input_store := second_store;
      input_send := second_send;
      copy(input_number, second_number);
      second_due := false;
      undefine second_store;
      undefine second_send;
      undefine second_number;
    else
      input_valid := false;
      undefine input_beat;
      undefine input_store;
      undefine input_send;
      undefine input_number;
    end;

    -- Transaction layer queue of acknowledgment flits
    if TL_LAG = 0 & out != NO_ACK & control_queue < QUEUE_LIMIT then
      control_queue := control_queue + 1;
    end;
    if TL_LAG = 1 & on_port != NO_ACK & control_queue < QUEUE_LIMIT then
      control_queue := control_queue + 1;
    end;

    -- Gate control
    if valid_q then
      new_gate := GATE_OPEN;
    elsif close then
      new_gate := GATE_DRAIN;
    elsif gate = GATE_DRAIN then
      if DRAIN_CYCLE & (!idle_before | offer != NO_OFFER | verdict != NO_VERDICT) then
        new_gate := GATE_OPEN;
      else
        new_gate := GATE_CLOSED;
      end;
    else
      new_gate := gate;
    end;
    valid_q := offer != NO_OFFER;

    -- Registered outputs of the replay region
    if clocked then
      if OPEN_AFTER_SEQ then
        open := !waiting & outstanding() < window_limit;
      end;
      waiting := new_waiting;
      next := new_next;
      oldest := new_oldest;
      timer := new_timer;
      phase := new_phase;
      hold := new_hold;

      -- Flits raised on tl_ack and not yet started on tl_tx. The settle
      -- count is cleared with the flit count, to keep equal states equal.
      flit_base := flit_count;
      if (moved_first & offer != OFFER_CONTROL)
         | (ready & !in_transfer & offer = NO_OFFER & flit_settle = 0) then
        flit_base := 0;
      end;
      flit_count := flit_base;
      if on_port != NO_ACK & !(moved_first & offer = OFFER_CONTROL) & flit_base < FLIT_LIMIT then
        flit_count := flit_base + 1;
      elsif moved_first & offer = OFFER_CONTROL & on_port = NO_ACK
            & flit_base > 0 & flit_base < FLIT_LIMIT then
        flit_count := flit_base - 1;
      end;
      if on_port != NO_ACK then
        flit_settle := FLIT_SETTLE;
      elsif flit_settle > 0 then
        flit_settle := flit_settle - 1;
      end;
      if flit_count = 0 then
        flit_settle := 0;
      end;
      room := buffer + (input_valid & input_send ? 1 : 0) + (read_valid ? 1 : 0) + 2 <= BUFFER_BEATS;
      if !HOLD_WAITS_FOR_ROOM & hold then
        room := true;
      end;
      ready := (new_gate = GATE_OPEN | (DRAIN_CYCLE & new_gate = GATE_DRAIN))
               & (second_due | (phase != ACTIVE & phase != DRAINING & room));
      if !OPEN_AFTER_SEQ then
        open := !waiting & outstanding() < new_limit;
      end;
    else
      waiting := new_waiting;
    end;
    window_limit := new_limit;
    if verdict != NO_VERDICT then
      rx_open := true;
    elsif new_gate = GATE_CLOSED then
      rx_open := rx_open & gate = GATE_CLOSED;
    end;
    if gate = GATE_CLOSED & new_gate = GATE_OPEN then
      woken := true;
    elsif ready then
      woken := false;
    end;
    gate := new_gate;
  end;
end;

-- Reset at any cycle, held long enough to clear every stage. It leads
-- back to the start state, so any number of resets adds no state.
rule "core reset"
  true
==>
begin
  reset_block();
end;

-- ==================================================================
-- Properties
-- ==================================================================

invariant "tl_tx_ready high while the replay gate is closed"
  gate = GATE_CLOSED -> !ready;

invariant "tl_tx_open differs from its true value while the gate is closed"
  gate = GATE_CLOSED -> open = (!waiting & outstanding() < window_limit) & open;

invariant "window beyond its limit"
  outstanding() <= SLOT_COUNT;

invariant "rx gate closed with uncovered flits"
  !rx_open -> uncovered = 0;

invariant "initialization request after tl_tx_open rose"
  open -> !request_due & tl_ack != OUT_REQUEST;

liveness "replay path returns to rest"
  phase = IDLE & !hold & outstanding() = 0 & buffer = 0 & !waiting & uncovered = 0;
