-- ------------------------------------------------------------------
-- link_messages.m    Link replay and initialization, message level
-- ------------------------------------------------------------------

-- ==================================================================
-- Sizes and protocol variants
-- ==================================================================

const
  SEQUENCE_COUNT   : 8;
  HALF_SPACE       : 3;
  WINDOW_LIMIT     : 2;
  CHANNEL_DEPTH    : 1;
  RESET_LIMIT      : 1;
  FAULTS           : true;
  TIMEOUT_LIMIT    : 2;

  -- Resets that a run may contain. make model splits them over several
  -- runs to keep each within its time limit.
  CORE_RESETS      : true;
  CORE_OFFSET_LOW  : 0;
  CORE_OFFSET_HIGH : SEQUENCE_COUNT - 1;
  BOTH_END_RESETS  : true;
  DOMAIN_RESETS    : true;

  -- Each switch set to false restores an earlier rule. The
  -- checked build sets all of them.
  ANSWER_TAG          : true;
  REQUEST_CLEARS_ACKS : true;
  CONTROL_BEFORE_DATA : true;
  AHEAD_INCLUDES_HALF : true;
  POST_REPLAY_HOLD    : true;
  BOTH_RESET_WAITS    : true;

  -- Checking options. STRICT_ACKS makes an acknowledgment of a number
  -- never sent an error instead of a stale message. EXACT_OFFSET keeps
  -- absolute numbers so that a reset restarts exactly at 0, which gives
  -- traces that a testbench can replay, at a large cost in states.
  STRICT_ACKS  : true;
  EXACT_OFFSET : false;

  LIFE_LIMIT : RESET_LIMIT;

type
  side     : scalarset(2);
  sequence : 0 .. SEQUENCE_COUNT - 1;
  slot     : 0 .. WINDOW_LIMIT - 1;
  position : 0 .. CHANNEL_DEPTH - 1;
  fill     : 0 .. CHANNEL_DEPTH;
  life     : 0 .. LIFE_LIMIT;

  flit_kind : enum { SEQUENCED, CONTROL, REQUEST, ANSWER, BAD };
  ack_kind  : enum { NONE, ACK, NAK };

  -- The request tag travels in the acknowledged number field.
  flit : record
    kind   : flit_kind;
    number : sequence;
    ack    : ack_kind;
    acked  : sequence;
    origin : life;
  end;

  window_slot : record
    full   : boolean;
    number : sequence;
    origin : life;
  end;

  link_end : record
    waiting       : boolean;
    next          : sequence;
    oldest        : sequence;
    slots         : array [slot] of window_slot;
    replaying     : boolean;
    replay_read   : sequence;
    replay_stop   : sequence;
    replay_wanted : boolean;
    wanted_stop   : sequence;
    hold          : boolean;
    expected      : sequence;
    nak_sent      : boolean;
    answer_due    : boolean;
    answer_number : sequence;
    answer_tag    : sequence;
    request_due   : boolean;
    request_tag   : sequence;
    nak_due       : boolean;
    nak_number    : sequence;
    ack_due       : boolean;
    ack_number    : sequence;
    uncovered     : boolean;
    resetting     : boolean;
    stale_in      : fill;
    current       : life;
    starved       : boolean;
    position      : sequence;
  end;

  link_channel : record
    count : fill;
    items : array [position] of flit;
  end;

  -- Delivery record of one direction, named by its sender
  stream_record : record
    origin : life;
    next   : sequence;
    resync : boolean;
    base   : sequence;
  end;

var
  ends        : array [side] of link_end;
  channels    : array [side] of link_channel;
  streams     : array [side] of stream_record;
  resets      : 0 .. RESET_LIMIT;
  quiet       : boolean;
  timeouts    : array [side] of 0 .. TIMEOUT_LIMIT;

-- ==================================================================
-- Sequence arithmetic
-- ==================================================================

function plus(a : sequence; b : 0 .. SEQUENCE_COUNT) : sequence;
begin
  return (a + b) % SEQUENCE_COUNT;
end;

function minus(a : sequence; b : 0 .. SEQUENCE_COUNT) : sequence;
begin
  return (a + SEQUENCE_COUNT - b) % SEQUENCE_COUNT;
end;

function distance(a : sequence; b : sequence) : sequence;
begin
  return (b + SEQUENCE_COUNT - a) % SEQUENCE_COUNT;
end;

-- low <= x <= high in window order
function within(x : sequence; low : sequence; high : sequence) : boolean;
begin
  return distance(low, x) <= distance(low, high);
end;

function behind(a : sequence; b : sequence) : boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) <= HALF_SPACE;
end;

function ahead(a : sequence; b : sequence) : boolean;
begin
  if AHEAD_INCLUDES_HALF then
    return distance(b, a) >= 1 & distance(b, a) <= HALF_SPACE + 1;
  else
    return distance(b, a) >= 1 & distance(b, a) <= HALF_SPACE;
  end;
end;

-- ==================================================================
-- Link end functions
-- ==================================================================

function other(e : side) : side;
begin
  for o : side do
    if o != e then
      return o;
    end;
  end;
  error "one side only";
end;

function outstanding(e : side) : 0 .. SEQUENCE_COUNT;
begin
  return distance(ends[e].oldest, ends[e].next);
end;

function open(e : side) : boolean;
begin
  return !ends[e].waiting & outstanding(e) < WINDOW_LIMIT;
end;

function acknowledgment_due(e : side) : boolean;
begin
  return ends[e].answer_due | ends[e].request_due
       | ends[e].nak_due | ends[e].ack_due;
end;

function room(e : side) : boolean;
begin
  return channels[e].count < CHANNEL_DEPTH;
end;

function wire_empty() : boolean;
begin
  return forall s : side do channels[s].count = 0 end;
end;

function at_rest() : boolean;
begin
  return wire_empty()
       & forall s : side do
           !ends[s].replaying & !ends[s].hold & !acknowledgment_due(s)
           & !ends[s].uncovered & !ends[s].resetting
         end;
end;

-- Tags still in flight for requests sent by e
function tag_in_use(e : side; t : sequence) : boolean;
begin
  for p : position do
    if p < channels[e].count then
      if channels[e].items[p].kind = REQUEST & channels[e].items[p].acked = t then
        return true;
      end;
    end;
    if p < channels[other(e)].count then
      if channels[other(e)].items[p].kind = ANSWER & channels[other(e)].items[p].acked = t then
        return true;
      end;
    end;
  end;
  if ends[other(e)].answer_due then
    if ends[other(e)].answer_tag = t then
      return true;
    end;
  end;
  return false;
end;

function carries(e : side; k : flit_kind) : boolean;
begin
  for p : position do
    if p < channels[e].count then
      if channels[e].items[p].kind = k then
        return true;
      end;
    end;
  end;
  return false;
end;

-- The lowest free tag stands in for a counter that never wraps while
-- one of its values is still in flight.
function fresh_tag(e : side) : sequence;
begin
  for t : sequence do
    if !tag_in_use(e, t) then
      return t;
    end;
  end;
  error "no free request tag";
end;

procedure push(e : side; f : flit);
begin
  assert room(e) "channel overflow";
  channels[e].items[channels[e].count] := f;
  channels[e].count := channels[e].count + 1;
end;

procedure remove(e : side; p : position);
begin
  -- flits sent before a reset of both domains of the receiving end
  alias x : ends[other(e)] do
    if x.resetting then
      if p < x.stale_in then
        x.stale_in := x.stale_in - 1;
      end;
    end;
  end;
  for q : position do
    if q >= p & q + 1 < channels[e].count then
      channels[e].items[q] := channels[e].items[q + 1];
    end;
  end;
  channels[e].count := channels[e].count - 1;
  undefine channels[e].items[channels[e].count];
end;

-- ==================================================================
-- Frame of each stream
-- ==================================================================

-- Numbers are only ever compared by their difference, so every number
-- of the stream sent by e is kept relative to e's oldest entry. This
-- removes a factor of the sequence count per direction.

procedure move(var x : sequence; d : sequence);
begin
  if !isundefined(x) then
    x := minus(x, d);
  end;
end;

procedure shift(e : side; d : sequence);
var moved : array [slot] of window_slot;
var o : side;
begin
  o := other(e);
  move(ends[e].next, d);
  move(ends[e].oldest, d);
  move(ends[e].replay_read, d);
  move(ends[e].replay_stop, d);
  move(ends[e].answer_number, d);
  for k : slot do
    moved[(k + SEQUENCE_COUNT - d) % WINDOW_LIMIT] := ends[e].slots[k];
  end;
  for k : slot do
    ends[e].slots[k] := moved[k];
    move(ends[e].slots[k].number, d);
  end;
  move(ends[o].expected, d);
  move(ends[o].nak_number, d);
  move(ends[o].ack_number, d);
  move(streams[e].next, d);
  move(streams[e].base, d);
  for p : position do
    if p < channels[e].count then
      if channels[e].items[p].kind = SEQUENCED | channels[e].items[p].kind = REQUEST
         | channels[e].items[p].kind = ANSWER then
        move(channels[e].items[p].number, d);
      end;
    end;
    if p < channels[o].count then
      if channels[o].items[p].kind = CONTROL then
        move(channels[o].items[p].acked, d);
      end;
    end;
  end;
end;

procedure normalize();
begin
  for e : side do
    if ends[e].oldest != 0 then
      if EXACT_OFFSET then
        ends[e].position := plus(ends[e].position, ends[e].oldest);
      end;
      shift(e, ends[e].oldest);
    end;
  end;
end;

-- ==================================================================
-- Transmit side
-- ==================================================================

procedure start_replay(e : side);
begin
  assert !ends[e].replaying & !ends[e].hold "replay start outside a boundary";
  assert !ends[e].starved "replay starts before the flit that waited for the last one";
  ends[e].replay_wanted := false;
  undefine ends[e].wanted_stop;
  if outstanding(e) > 0 then
    ends[e].replaying := true;
    ends[e].replay_read := ends[e].oldest;
    ends[e].replay_stop := ends[e].next;
  end;
end;

procedure request_replay(e : side);
begin
  if ends[e].replaying then
    return;
  end;
  if ends[e].hold then
    ends[e].replay_wanted := true;
    ends[e].wanted_stop := ends[e].next;
  else
    start_replay(e);
  end;
end;

-- Retired data stays readable while the running replay still has to
-- resend it, because nothing is written during a replay.
procedure release(e : side; n : sequence);
begin
  ends[e].slots[n % WINDOW_LIMIT].full := false;
  if ends[e].replaying then
    if within(n, ends[e].replay_read, minus(ends[e].replay_stop, 1)) then
      return;
    end;
  end;
  undefine ends[e].slots[n % WINDOW_LIMIT].number;
  undefine ends[e].slots[n % WINDOW_LIMIT].origin;
end;

procedure retire_before(e : side; n : sequence);
begin
  while ends[e].oldest != n do
    release(e, ends[e].oldest);
    ends[e].oldest := plus(ends[e].oldest, 1);

    -- a held replay is dropped with the last entry that it covers
    if ends[e].replay_wanted & ends[e].oldest = ends[e].wanted_stop then
      ends[e].replay_wanted := false;
      undefine ends[e].wanted_stop;
    end;
  end;
end;

procedure codeword_done(e : side);
begin
  ends[e].hold := false;
  if ends[e].replay_wanted then
    start_replay(e);
  end;
end;

procedure take_ack(e : side; n : sequence);
begin
  if outstanding(e) > 0 & within(n, ends[e].oldest, minus(ends[e].next, 1)) then
    retire_before(e, plus(n, 1));
  elsif behind(n, ends[e].oldest) | !STRICT_ACKS then
    -- stale
  else
    error "ACK of a number never sent";
  end;
end;

procedure take_nak(e : side; n : sequence);
begin
  if within(n, ends[e].oldest, ends[e].next) then
    retire_before(e, n);
    if outstanding(e) > 0 then
      request_replay(e);
    end;
  elsif behind(n, ends[e].oldest) | !STRICT_ACKS then
    -- stale
  else
    error "NAK of a number never sent";
  end;
end;

-- ==================================================================
-- Receive side
-- ==================================================================

-- An ACK that is pending when a NAK is raised has left tl_ack before
-- it in the block. Here the NAK goes first, so that ACK is moved up to
-- expected - 1, which the NAK also covers. Otherwise later NAKs could
-- keep overtaking it until it lags the far end by half the numbers.
procedure raise_nak(e : side);
begin
  if !ends[e].nak_sent then
    ends[e].nak_due := true;
    ends[e].nak_number := ends[e].expected;
    ends[e].nak_sent := true;
    if ends[e].ack_due then
      ends[e].ack_number := minus(ends[e].expected, 1);
    end;
  end;
end;

procedure raise_ack(e : side; n : sequence);
begin
  ends[e].ack_due := true;
  ends[e].ack_number := n;
end;

-- ACK of the uncovered flits, by the count or the delay
procedure coalesce(e : side);
begin
  assert ends[e].uncovered "coalesced ACK with no uncovered flit";
  raise_ack(e, minus(ends[e].expected, 1));
  ends[e].uncovered := false;
end;

-- Delivery check against the sender's own order. A life that ended in
-- a reset may have lost its first codewords, the current one may not.
procedure deliver(r : side; f : flit);
var s : side;
begin
  s := other(r);
  alias d : streams[s] do
    if f.origin = d.origin then
      if d.resync then
        assert distance(f.number, d.next) <= WINDOW_LIMIT "redelivery older than the window";
        if f.origin = ends[s].current then
          assert within(f.number, ends[s].oldest, d.next) "redelivery of a retired codeword";
        end;
      else
        assert f.number = d.next "delivery out of order";
      end;
    elsif f.origin > d.origin then
      if f.origin = ends[s].current then
        assert f.number = d.base "first codeword of a life missing";
      end;
    else
      error "codeword of an earlier life after a later one";
    end;
    d.origin := f.origin;
    d.next := plus(f.number, 1);
    d.resync := false;
    if d.origin = ends[s].current then
      undefine d.base;
    end;
  end;
end;

procedure receive_sequenced(r : side; f : flit);
begin
  assert f.ack = NONE "sequenced codeword carries an acknowledgment";
  if ends[r].waiting then
    return;
  end;
  if f.number = ends[r].expected then
    deliver(r, f);
    ends[r].expected := plus(ends[r].expected, 1);
    ends[r].nak_sent := false;
    ends[r].uncovered := true;
  elsif behind(f.number, ends[r].expected) then
    raise_ack(r, minus(ends[r].expected, 1));
    ends[r].uncovered := false;
  elsif ahead(f.number, ends[r].expected) then
    raise_nak(r);
  else
    error "sequence number neither behind nor ahead";
  end;
end;

procedure receive_request(r : side; f : flit);
begin
  ends[r].answer_due := true;
  ends[r].answer_number := ends[r].oldest;
  if ANSWER_TAG then
    ends[r].answer_tag := f.acked;
  end;
  if ends[r].waiting then
    return;
  end;
  ends[r].expected := f.number;
  ends[r].nak_sent := false;
  if REQUEST_CLEARS_ACKS then
    ends[r].nak_due := false;
    undefine ends[r].nak_number;
    ends[r].ack_due := false;
    undefine ends[r].ack_number;
    ends[r].uncovered := false;
  end;
end;

procedure receive_answer(r : side; f : flit);
begin
  if !ends[r].waiting then
    return;
  end;
  if ANSWER_TAG then
    if f.acked != ends[r].request_tag then
      return;
    end;
  end;
  ends[r].waiting := false;
  ends[r].expected := f.number;
  ends[r].nak_sent := false;
  -- a request still pending leaves with its tag
  if !ends[r].request_due then
    undefine ends[r].request_tag;
  end;
end;

procedure receive(r : side; f : flit);
begin
  switch f.kind
    case SEQUENCED:
      receive_sequenced(r, f);
    case CONTROL:
      if !ends[r].waiting then
        switch f.ack
          case ACK:
            take_ack(r, f.acked);
          case NAK:
            take_nak(r, f.acked);
        else
          error "control flit without acknowledgment";
        end;
      end;
    case REQUEST:
      receive_request(r, f);
    case ANSWER:
      receive_answer(r, f);
    case BAD:
      if !ends[r].waiting then
        raise_nak(r);
      end;
  else
    error "unknown flit kind";
  end;
end;

-- ==================================================================
-- Reset and progress
-- ==================================================================

-- The new numbering starts at an arbitrary distance d from the old
-- one, which is what stale flits in flight see.
procedure reset_end(e : side; d : sequence);
begin
  if EXACT_OFFSET then
    shift(e, minus(0, ends[e].position));
    ends[e].position := 0;
  else
    shift(e, d);
  end;
  alias x : ends[e] do
    x.waiting := true;
    x.next := 0;
    x.oldest := 0;
    for k : slot do
      x.slots[k].full := false;
      undefine x.slots[k].number;
      undefine x.slots[k].origin;
    end;
    x.replaying := false;
    undefine x.replay_read;
    undefine x.replay_stop;
    x.replay_wanted := false;
    undefine x.wanted_stop;
    x.hold := false;
    undefine x.expected;
    x.nak_sent := false;
    x.answer_due := false;
    undefine x.answer_number;
    undefine x.answer_tag;
    x.nak_due := false;
    undefine x.nak_number;
    x.ack_due := false;
    undefine x.ack_number;
    x.uncovered := false;
    x.resetting := false;
    undefine x.stale_in;
    x.request_due := true;
    undefine x.request_tag;
    x.starved := false;
  end;
  if ANSWER_TAG then
    ends[e].request_tag := fresh_tag(e);
  end;
  streams[other(e)].resync := true;
  if streams[e].origin != ends[e].current then
    streams[e].base := 0;
  end;
end;

function settled() : boolean;
begin
  return wire_empty()
       & forall s : side do
           !ends[s].waiting & outstanding(s) = 0 & !ends[s].replaying
           & !ends[s].replay_wanted & !ends[s].hold & !acknowledgment_due(s)
           & !ends[s].uncovered
         end;
end;

function timer_runs(e : side) : boolean;
begin
  if ends[e].resetting then
    return false;
  end;
  if ends[e].waiting then
    return !ends[e].request_due;
  end;
  return outstanding(e) > 0 & !ends[e].replaying & !ends[e].replay_wanted;
end;

-- Both ends count the same timeout, so running timers take turns once
-- disturbances stop.
function timeout_allowed(e : side) : boolean;
begin
  if !quiet then
    return true;
  end;
  return at_rest()
       & (!timer_runs(other(e)) | timeouts[e] <= timeouts[other(e)]);
end;

procedure finish();
begin
  normalize();
  if quiet & settled() then
    for e : side do
      timeouts[e] := 0;
    end;
  end;
end;

procedure count_timeout(e : side);
begin
  if quiet then
    assert timeouts[e] < TIMEOUT_LIMIT "no progress with disturbances stopped";
    timeouts[e] := timeouts[e] + 1;
  end;
end;

-- ==================================================================
-- Start state
-- ==================================================================

startstate "both ends after reset"
begin
  undefine ends;
  undefine streams;
  for e : side do
    ends[e].current := 0;
    if EXACT_OFFSET then
      ends[e].position := 0;
    end;
    ends[e].answer_due := false;
    channels[e].count := 0;
    undefine channels[e].items;
    streams[e].origin := 0;
    streams[e].next := 0;
    streams[e].resync := false;
  end;
  for e : side do
    reset_end(e, 0);
  end;
  for e : side do
    streams[e].resync := false;
    undefine streams[e].base;
  end;
  resets := 0;
  quiet := false;
  for e : side do
    timeouts[e] := 0;
  end;
end;

-- ==================================================================
-- Transaction layer and transmit rules
-- ==================================================================

ruleset e : side do

  rule "store and send sequenced codeword"
    !quiet & !ends[e].replaying & room(e) & open(e)
    & (!CONTROL_BEFORE_DATA | !acknowledgment_due(e))
  ==>
  var f : flit;
  begin
    alias x : ends[e] do
      assert !x.slots[x.next % WINDOW_LIMIT].full "outstanding slot overwritten";
      x.slots[x.next % WINDOW_LIMIT].full := true;
      x.slots[x.next % WINDOW_LIMIT].number := x.next;
      x.slots[x.next % WINDOW_LIMIT].origin := x.current;
      f.kind := SEQUENCED;
      f.number := x.next;
      f.ack := NONE;
      undefine f.acked;
      f.origin := x.current;
      push(e, f);
      x.next := plus(x.next, 1);
    end;
    codeword_done(e);
    finish();
  end;

  rule "discard sequenced codeword while closed"
    !quiet & !ends[e].replaying & !open(e) & ends[e].hold
    & (!CONTROL_BEFORE_DATA | !acknowledgment_due(e))
  ==>
  begin
    codeword_done(e);
    finish();
  end;

  rule "send acknowledgment flit"
    !ends[e].replaying & room(e) & acknowledgment_due(e)
  ==>
  var f : flit;
  begin
    alias x : ends[e] do
      f.ack := NONE;
      undefine f.acked;
      undefine f.origin;
      if x.answer_due then
        f.kind := ANSWER;
        f.number := x.answer_number;
        if ANSWER_TAG then
          f.acked := x.answer_tag;
        end;
        x.answer_due := false;
        undefine x.answer_number;
        undefine x.answer_tag;
      elsif x.request_due then
        f.kind := REQUEST;
        f.number := x.next;
        if ANSWER_TAG then
          f.acked := x.request_tag;
          if !x.waiting then
            undefine x.request_tag;
          end;
        end;
        x.request_due := false;
      elsif x.nak_due then
        f.kind := CONTROL;
        f.number := 0;
        f.ack := NAK;
        f.acked := x.nak_number;
        x.nak_due := false;
        undefine x.nak_number;
      else
        f.kind := CONTROL;
        f.number := 0;
        f.ack := ACK;
        f.acked := x.ack_number;
        x.ack_due := false;
        undefine x.ack_number;
      end;
      push(e, f);
      x.starved := false;
    end;
    codeword_done(e);
    finish();
  end;

  rule "transmit path idle after replay"
    ends[e].hold & !ends[e].replaying & !acknowledgment_due(e)
  ==>
  begin
    codeword_done(e);
    finish();
  end;

  rule "replay one codeword"
    ends[e].replaying & room(e)
  ==>
  var f : flit;
  begin
    alias x : ends[e] do
      alias k : x.slots[x.replay_read % WINDOW_LIMIT] do
        assert !isundefined(k.number) "replay reads an empty slot";
        assert k.number = x.replay_read & k.origin = x.current "replay reads a foreign codeword";
        f.kind := SEQUENCED;
        f.number := k.number;
        f.ack := NONE;
        undefine f.acked;
        f.origin := k.origin;
        push(e, f);
        if !k.full then
          undefine k.number;
          undefine k.origin;
        end;
      end;
      x.replay_read := plus(x.replay_read, 1);
      if x.replay_read = x.replay_stop then
        x.replaying := false;
        undefine x.replay_read;
        undefine x.replay_stop;
        x.hold := POST_REPLAY_HOLD;
        x.starved := acknowledgment_due(e);
      end;
    end;
    finish();
  end;

  -- Once disturbances stop, a timeout fires only when every other
  -- activity has come to rest, so unfair schedules do not count.
  rule "retry timeout"
    !ends[e].waiting & timer_runs(e) & timeout_allowed(e)
  ==>
  begin
    count_timeout(e);
    request_replay(e);
    finish();
  end;

  rule "repeat initialization request"
    ends[e].waiting & timer_runs(e) & timeout_allowed(e)
  ==>
  begin
    count_timeout(e);
    ends[e].request_due := true;
    if ANSWER_TAG then
      undefine ends[e].request_tag;
      ends[e].request_tag := fresh_tag(e);
    end;
    finish();
  end;

  -- ================================================================
  -- Channel and receive rules
  -- ================================================================

  rule "receive flit"
    channels[other(e)].count > 0
  ==>
  var f : flit;
  begin
    f := channels[other(e)].items[0];
    remove(other(e), 0);

    -- nothing is accepted during a reset of both domains
    if !ends[e].resetting then
      receive(e, f);
    end;
    finish();
  end;

  -- The count and the delay both raise the ACK of the last forwarded
  -- number, and either may come first, so one rule stands for both.
  rule "coalesced acknowledgment"
    ends[e].uncovered
  ==>
  begin
    coalesce(e);
    finish();
  end;

  ruleset p : position do
    rule "lose flit"
      FAULTS & !quiet & p < channels[e].count
    ==>
    begin
      remove(e, p);
    end;

    rule "corrupt flit"
      FAULTS & !quiet & p < channels[e].count & channels[e].items[p].kind != BAD
    ==>
    begin
      undefine channels[e].items[p];
      channels[e].items[p].kind := BAD;
    end;
  end;

  -- ================================================================
  -- Resets
  -- ================================================================

  ruleset d : sequence do
    rule "reset one end"
      CORE_RESETS & d >= CORE_OFFSET_LOW & d <= CORE_OFFSET_HIGH
      & !quiet & resets < RESET_LIMIT & (!EXACT_OFFSET | d = 0)
    ==>
    begin
      resets := resets + 1;
      ends[e].current := ends[e].current + 1;
      reset_end(e, d);
      finish();
    end;

    -- A reset of both domains of one end, while the far end runs,
    -- clears the request tag counter, so the first request of the new
    -- life carries tag 0 whatever is still in flight.
    rule "reset both domains of one end"
      DOMAIN_RESETS & !quiet & resets < RESET_LIMIT & d = 0
    ==>
    begin
      resets := resets + 1;
      ends[e].current := ends[e].current + 1;
      reset_end(e, d);
      if BOTH_RESET_WAITS then
        ends[e].request_due := false;
        undefine ends[e].request_tag;
        ends[e].resetting := true;
        ends[e].stale_in := channels[other(e)].count;
      elsif ANSWER_TAG then
        ends[e].request_tag := 0;
      end;
      finish();
    end;
  end;

  -- The minimum length of the reset exceeds the time that any flit of
  -- the old life, or any answer to one of its requests, takes to arrive.
  -- The reset therefore ends only once none of them is left in flight.
  rule "reset of both domains ends"
    ends[e].resetting & ends[e].stale_in = 0 & channels[e].count = 0
    & !ends[other(e)].answer_due & !carries(other(e), ANSWER)
  ==>
  begin
    ends[e].resetting := false;
    undefine ends[e].stale_in;
    ends[e].request_due := true;
    if ANSWER_TAG then
      ends[e].request_tag := 0;
    end;
    finish();
  end;

end;

-- Both ends wait after this reset, so stale numbers of either old life
-- are ignored or overwritten whatever their offset. One offset is kept.
rule "reset both ends"
  BOTH_END_RESETS & !quiet & resets < RESET_LIMIT
==>
begin
  resets := resets + 1;
  for e : side do
    ends[e].current := ends[e].current + 1;
  end;
  for e : side do
    reset_end(e, 0);
  end;
  finish();
end;

-- Once disturbances stop, a timeout fires only at rest, and every other
-- step is also possible before they stop, so starting the check at rest
-- leaves out no run.
rule "stop disturbances"
  !quiet & at_rest()
==>
begin
  quiet := true;
  for e : side do
    timeouts[e] := 0;
  end;
  finish();
end;

rule "settled"
  quiet & settled()
==>
begin
end;

-- ==================================================================
-- Properties
-- ==================================================================

function window_consistent(s : side) : boolean;
var count : 0 .. SEQUENCE_COUNT;
var owner : sequence;
begin
  count := outstanding(s);
  if count > WINDOW_LIMIT then
    return false;
  end;
  for k : slot do
    owner := plus(ends[s].oldest, (k + SEQUENCE_COUNT - ends[s].oldest) % WINDOW_LIMIT);
    if ends[s].slots[k].full != (distance(ends[s].oldest, owner) < count) then
      return false;
    end;
    if ends[s].slots[k].full then
      if ends[s].slots[k].number != owner | ends[s].slots[k].origin != ends[s].current then
        return false;
      end;
    end;
  end;
  return !ends[s].waiting | (count = 0 & !ends[s].replaying & !ends[s].hold);
end;

ruleset s : side do

  invariant "codeword retired before delivery"
    streams[s].origin = ends[s].current
      -> within(streams[s].next, ends[s].oldest, ends[s].next);

  invariant "retirement in a life with no delivery"
    streams[s].origin != ends[s].current
      -> ends[s].oldest = streams[s].base;

  invariant "window differs from its slots"
    window_consistent(s);

  invariant "uncovered flits while waiting"
    ends[s].uncovered -> !ends[s].waiting;

end;
