..
   ------------------------------------------------------------------
   protocol_model.rst    Murphi models of the link protocol
   ------------------------------------------------------------------

=====================================
Toliman-FEC protocol models
=====================================

1 Models
========

The replay, acknowledgment and initialization rules of the Toliman-FEC
block specification (sections 4 and 6) are checked with two Murphi models
before seq_check and replay_ctrl are written. Both run under the rumur
model checker, which explores every reachable state.

- ``model/murphi/link_messages.m`` is the message model. It holds two
  link ends with their transmit windows, receivers, pending
  acknowledgments and transaction layers, and one channel per direction
  that may lose or corrupt flits. One step is one message event.
- ``model/murphi/link_pipeline.m`` is the pipeline model. It holds one
  block, seq_check and replay_ctrl with the replay store, transmit buffer,
  rx gate and replay gate around them, and advances one clk_core cycle per
  step.
  The far end and the transaction layer are its environment. It is run
  once with a transaction layer that offers a flit from the cycle in
  which it is on tl_ack, and once with one that registers tl_ack.

Each model carries switches that restore earlier rules of the
specification. The checked build uses the current rules. The earlier
rules reproduce the counterexamples of section 6, which led to the current
text.

2 Message model
===============

2.1 Contents
------------

Each link end holds the state listed below. Unused fields are undefined,
which keeps equal states equal.

=================  ==========================================================
State              Contents
=================  ==========================================================
transmit window    next, oldest, two slots with number and life of the
                   stored codeword, replay read and stop pointers, replay
                   request held during the post-replay hold with the end
                   of the entries that it covers, the hold itself
receiver           waiting for initialization, expected number, NAK-sent,
                   uncovered flits
pending flits      answer (number, tag), request (tag), NAK (number),
                   ACK (number), sent by priority answer, request, NAK, ACK
reset of both      in progress, flits in the channel into the end that were
domains            sent before it began
channel            one flit in flight per direction: kind, sequence number,
                   acknowledgment kind and number, life of the sender
=================  ==========================================================

The pending registers stand for the block's tl_ack registers and the
transaction layer's queue together. A flit leaves them only while the own
end is not replaying. Sequenced codewords are offered only while
``tl_tx_open`` is high, and a codeword offered while it is low is
discarded and still counts as a completed codeword for the post-replay
hold.

An in-order flit leaves its receiver with uncovered flits. One rule,
enabled while flits are uncovered, raises the ACK of expected - 1. It
stands for both the count and the delay, since either can come first and
the model has no cycles. A duplicate raises its ACK at once and clears the
uncovered flits, and a request received while not waiting clears them
with the pending ACK and NAK. A NAK leaves them as they are.

In the block, an ACK that is pending when a NAK is raised leaves
``tl_ack`` before the NAK, and the transaction layer keeps that order. The
pending registers of the model send the NAK first, so the model moves such
an ACK up to expected - 1, which the NAK covers as well. Without this,
later NAKs can overtake the same ACK again and again until the far end has
moved on by more than half the sequence numbers, and the ACK then reads as
one never sent (F16).

The retry timer is a nondeterministic timeout, enabled while entries are
outstanding, no replay runs and no replay is held, or while the end is
waiting and no request is pending. A reset of one end's clk_core domain
clears that end and leaves the other end and both channels as they are. A
reset of both ends clears both.

A reset of both domains of one end clears that end in the same way, and
the first request after it carries tag 0. While it lasts, the end sends
nothing and drops every flit that arrives. It ends only when nothing that
the end sent is still in flight, every flit sent into it before it began
has arrived or been lost, and no answer is due at the far end or in flight
to the end. This stands for the minimum length of 2,048 cycles, which
exceeds the time that any of these flits takes. A switch restores the
earlier rule, under which the reset ends at once.

Every sequence number of a stream is compared with others only by
difference, so the model keeps each stream relative to its sender's
oldest entry. A reset restarts the new numbering at any of the eight
distances from the old one, which is what stale flits in flight see after
a long enough earlier life. A reset of both ends uses one distance,
because both ends then wait and every stale number is either ignored or
overwritten. A reset of both domains of one end also uses one distance.
Nothing of the end's old numbering is left in flight when it ends, and the
far end's copies are either ignored by the waiting end or overwritten by
the new request before the first codeword of the new life. A trace mode
keeps absolute numbers, so that a reset restarts exactly at 0, and is used
for the traces of section 6.

2.2 Sizes
---------

The model is run at the sizes given below.

===========================  ======================  =========================
Parameter                    Model                   Block
===========================  ======================  =========================
sequence numbers             8                       4096
behind, ahead distances      1 to 3, 1 to 4          1 to 2047, 1 to 2048
window limit and slots       2 and 2                 1 to 256 and 256
flits in flight              1 per direction         set by the wire
resets per run               1 with faults, 2        any
                             without
request tags                 8                       4096
ACK count and delay          one rule, at any time   16 flits, 64 cycles
===========================  ======================  =========================

The model is run in the five configurations of section 4. With faults, a
run holds one reset, and every kind of reset in one run exceeds the time
limit (8,453,439 states in 286 seconds). The resets are therefore split
over three runs: a reset of one end's clk_core domain at the first four
and at the last four distances of the new numbering, and a reset of both
ends or of both domains of one end. A run with two resets of any kind and
no fault covers the cases that need a second reset, and a run with two
flits per direction has no fault and no reset. A channel depth of two
together with faults exceeds the time limit (more than 28 million states
with two faults and no reset), so the faulty runs hold one flit per
direction. The four pending registers and the two window slots of each
end still hold flits that wait or can be resent while one flit is on the
wire.

2.3 Checks
----------

Every reachable state is checked for the properties listed below.

======================================  =====================================
Check                                   Fails when
======================================  =====================================
delivery out of order                   a codeword on tl_rx is not the next
                                        one of its life at the sender
first codeword of a life missing        the first delivery of the sender's
                                        live numbering is not its first
                                        codeword
codeword of an earlier life             an older life is delivered after a
                                        newer one
redelivery                              after a reset of the receiving end,
                                        a codeword older than the window or
                                        already retired is delivered
codeword retired before delivery        oldest passes the last codeword
                                        delivered from the sender's life
retirement in a life with no delivery   an entry retires before anything of
                                        its life is delivered
window differs from its slots           a slot is full without an
                                        outstanding entry, or holds the
                                        wrong codeword
uncovered flits while waiting           a receiver has uncovered flits
                                        while it waits for initialization
outstanding slot overwritten            a new codeword lands in a full slot
replay reads a foreign codeword         the replay reads a slot that does
                                        not hold the expected number
ACK or NAK of a number never sent       an acknowledgment is neither in
                                        range nor behind oldest
sequenced codeword with an              a stored codeword carries ACK or
acknowledgment                          NAK
number neither behind nor ahead         the half-space rule has no answer
replay before a waiting flit            a replay starts while a flit that
                                        waited at the end of the last replay
                                        is still unsent
no progress                             more than two timeouts of one end
                                        pass after disturbances stop
deadlock                                a state has no successor before the
                                        link settles
======================================  =====================================

A codeword is lost at a reset when it was outstanding in the window of
the end that was reset. Such a codeword is delivered in its order before
anything of the new life, or never. Every codeword accepted after the last
reset of its sender is delivered exactly once and in order. The one
exception is a reset of the receiving end, after which the codewords it
had delivered but not yet acknowledged are delivered again, at most the
window limit of them and none that the far end had retired.

Progress is checked after a step that stops all disturbances, which is
enabled in every state at rest. From then on there are no losses,
corruptions, resets or new codewords. Starting the check at rest leaves
out no run, because a timeout then fires only at rest, and every other
step is also possible before disturbances stop. Every state reaches rest
without a timeout, since a run without timeouts is finite and only a
state at rest has no other step. A timeout fires only when every channel, replay,
hold and pending flit has come to rest, and running timers take turns,
which stands for a retry timeout longer than any such activity. Without
timeouts every run is finite, because each flit causes at most one
acknowledgment and nothing new is offered. Bounding the timeouts and
detecting stuck states therefore shows that every run settles, with both
ends initialized, both windows empty and nothing in flight. The smallest
bound that passes is two timeouts per end. With a bound of one, a waiting
far end drops the first replay and the second one after its
initialization delivers it.

2.4 Not covered
---------------

The model leaves out the following.

- Configuration packets, including changes of the window limit.
- The decoder, whose outcome is reduced to a good or a bad flit.
- Clock gating and the retry timer's value. A timeout can fire at any
  time while the timer runs, except during the progress check.
- The values of the ACK count and delay, for which one rule stands.
- Separate ordering between the block's tl_ack registers and the
  transaction layer's queue. The pending registers stand for both, and an
  ACK pending when a NAK is raised is moved up as section 2.1 gives.
- The length of a reset of both domains, which is reduced to the
  condition of section 2.1.
- Events in one cycle. A timeout and the receipt of an answer are
  separate steps, so an answer never meets the repeat of a request. The
  pipeline model holds that case (section 3).
- Runs with two resets and a fault, with more than two resets, and with
  two flits per direction and a fault or reset.

3 Pipeline model
================

3.1 Timing
----------

The specification leaves some register timing open. The model fixes it
as given below. Cycle ``c`` is the cycle of the verdict register
(stage 11), and ``t`` the cycle in which a beat moves on tl_tx.

=====================================  ======================================
Event                                  Cycle
=====================================  ======================================
pending acknowledgment raised          set at the end of ``c``
coalesced ACK                          raised in ``c`` when its verdict
                                       makes the count ACK_COUNT, or when
                                       the age equals ACK_DELAY
coalescing age                         1 at the end of the first uncovered
                                       flit's verdict cycle, then + 1 each
                                       cycle with the rx gate open
tl_ack output                          ``c + 1`` at the earliest, one kind a
                                       cycle by priority
ACK or NAK applied in replay_ctrl      ``c + 1``
beat in the tl_tx input register       ``t + 1``, SRAM write of its bank
tl_tx_seq after a stored beat 0        ``t + 1``
tl_tx_open after a stored beat 0       ``t + 2``
configuration fields                   read from the tl_tx input register
                                       in ``t + 1``, window limit in use
                                       from ``t + 2``, tl_tx_open from
                                       ``t + 3``
replay read of one bank                ``r``, read register ``r + 1``,
                                       transmit buffer ``r + 2``
replay start                           first cycle with no beat 0 moving and
                                       no hold, reading oldest at that point
replay order                           beat 0 then beat 1 of each codeword,
                                       one read a cycle, paced by buffer room
replay end                             the cycle in which the PCS takes the
                                       last replayed beat
tl_tx_ready, next value                high after a beat 0 moves, otherwise
                                       high only with room for two beats and
                                       no replay
gate close                             decided in ``d`` with no work and
                                       tl_tx_valid low at the pin, drain cycle
                                       ``d + 1`` with tl_tx_ready still high,
                                       closed from ``d + 2`` unless ``d + 1``
                                       had work
gate wake                              tl_tx_valid in ``v``, registered in
                                       ``v + 1``, tl_tx_ready high in
                                       ``v + 2``
rx gate                                closes with the other gates, open in
                                       the cycle of any verdict
retry timer expiry                     ``e``, registered as init_retry
repeated request                       raised in ``e + 1``, the repeat cycle,
                                       if the link still waits in that cycle
initialization answer, latest tag      ends the wait at the end of ``c``,
                                       unless ``c`` is a repeat cycle
flit count of replay_ctrl              one up for a flit on tl_ack, one
                                       down for a control beat 0, cleared
                                       by another
                                       beat 0 or by an idle cycle from the
                                       third cycle after tl_ack on
replay start with a flit counted       kept back, also in the cycle in which
                                       a flit is on tl_ack
=====================================  ======================================

A verdict stands for a codeword whose ``pcs_rx_early`` opened the rx gate
12 cycles earlier, so the rx gate is open in the verdict's cycle and stays
open until the gates close again. The coalescing count and age of
seq_check are clocked only while it is open, as in the block.

The retry timer counts while the replay machine is idle and entries are
outstanding or the link waits. It restarts when an acknowledgment retires
an entry and when a replay ends, and it expires in the same cycle as an
ACK only if the ACK retires nothing. A NAK during a replay retires entries
and starts nothing. A NAK or timeout during the hold is held and starts
its replay when the hold ends, unless acknowledgments have retired every
entry that it covers by then.

The environment delivers at most one verdict every second cycle, with ACK
and NAK numbers from oldest - 1 to the end of the window. An answer with
the latest tag comes at the earliest in the cycle in which its request is
on tl_ack, and an answer with an earlier tag in any cycle. The transaction
layer keeps the two beats of a transfer in consecutive cycles, may drop
``tl_tx_valid`` in any other cycle, and offers a waiting acknowledgment
flit before anything else. It takes a flit from tl_ack into its queue in
the cycle in which the flit is on tl_ack (lag 0), or one cycle later when
``TL_LAG`` is 1, which stands for a transaction layer that registers
tl_ack once. With lag 1 it may offer a sequenced codeword in the cycle
in which a flit is on tl_ack, and the flit waits from the next cycle. ``pcs_tx_ready`` and the idle-timer decision
are free inputs.

3.2 Sizes
---------

The model is run at the sizes given below.

=======================  ==================  ==============================
Parameter                Model               Block
=======================  ==================  ==============================
sequence numbers         4                   4096
slots, window limit      2, 1 or 2           256, 1 to 256
transmit buffer          3 beats             set by tx_mux
retry timeout            3 cycles            1 to 65535 cycles
ACK count                2 flits             16 flits
ACK delay                4 cycles            64 cycles
transaction-layer lag    0 or 1 cycle        0 to 3 cycles
flit count               0 to 3              0 to 3
resets per run           any                 any
=======================  ==================  ==============================

The delay of 4 cycles is the smallest that outlasts an idle close after a
verdict, which is decided in the second cycle after it and closes the
gates at the end of the third. With 3 cycles the ACK is always raised
before the gates close, and the model could not tell whether an uncovered
flit holds them open. A reset leads back to the start state, so the model
allows one in any cycle without adding states.

3.3 Checks
----------

Every reachable state is checked for the properties listed below.

======================================  =====================================
Check                                   Fails when
======================================  =====================================
ready falls between beats               beat 1 is offered with tl_tx_ready
                                        low
SRAM read and written in one cycle      a replay read and a write hit the
                                        same bank in one cycle
outstanding slot overwritten            a write replaces an outstanding
                                        codeword
replay reads a foreign codeword         the read slot does not hold the
                                        pointer's codeword, or the pointer
                                        passes next - 1 at the start
codeword stored during a replay         a stored beat 0 moves while the
                                        replay runs
acknowledgment lost                     an answer, request or NAK is raised
                                        while one of its kind is pending
transmit buffer overflow                a beat arrives at a full buffer
ready high while the gate is closed     tl_tx_ready is high with the replay
                                        gate closed
open differs from its true value        tl_tx_open with the gate closed is
                                        not its true value, or is low
rx gate closed with uncovered flits     the rx gate is closed while a flit
                                        is uncovered
initialization request after            tl_tx_open is high while a request
tl_tx_open rose                         is pending or on tl_ack
replay before a waiting flit            a replay starts while a flit from
                                        tl_ack waits, from the cycle after
                                        it was on tl_ack until its beat 1
                                        moves, or while a flit that waited
                                        at the end of the last replay is
                                        unsent
sequenced codeword ahead of a waiting   a sequenced beat 0 moves while a
flit                                    flit waits
replay path returns to rest             some reachable state cannot reach an
                                        idle, initialized, empty window
                                        with no flit uncovered
======================================  =====================================

The last check is a liveness property, which rumur proves by showing that
every reachable state can reach such a state. Cover properties confirm
that the collisions of interest occur: an ACK during a replay and in the
cycle the timer expires, a NAK during a replay and during the hold, a
replay read beside a write of the other bank, a replay read of a retired
codeword, a replay starting in the cycle of beat 1, a full-window replay,
a discarded sequenced codeword, a window limit lowered below the count,
both ends of the hold, a codeword stored as the gate opens, an ACK raised
by the count and by the delay, the delay ending with an in-order verdict,
with a request and in the cycle of a NAK, a duplicate with uncovered
flits, an answer in the cycle in which the timer expires and in the
repeat cycle, a replay kept back for a counted flit, a pending replay
dropped with a codeword stored since, and, with lag 1, a
sequenced codeword in the cycle in which a flit is on tl_ack. The check
on a sequenced codeword ahead of a waiting flit holds by the transaction
layer's rule, and it confirms that the lag-1 queue keeps the rule from
the cycle after tl_ack.

3.4 Not covered
---------------

The model leaves out the following.

- The numbers and tags carried on tl_ack, which are checked by kind only.
  An answer is either of the latest tag or of an earlier one.
- The round trip of a request. An answer with the latest tag may come in
  the cycle in which its request is on tl_ack.
- The far end. A request on tl_ack after ``tl_tx_open`` rose is the
  failure, not the second delivery that it causes at the far end.
- Transaction-layer lags of 2 and 3 cycles, which the block supports.
  The two runs cover lags 0 and 1, and the directed lag bench covers 0
  to 3. A run with a lag of 2 was not made.
- Control flits that the transaction layer sends on its own. Every
  control transfer of the model carries a flit from tl_ack, as the flit
  count assumes.
- More than two flits waiting. A flit raised while two wait is dropped,
  which stands for an ACK that a newer one replaces.
- The bound of 15 cycles on the hold of a due replay by flits, and the
  start of a replay in the cycle of ``tl_ack_valid`` when
  ``tl_tx_ready`` is already low (interface, section 4.1). The model
  starts no replay while a flit is counted, which is the rule for a
  flit outside a stream. Both later rules let a counted flit wait
  behind the replay, and the directed lag bench checks them with
  streams of duplicate ACKs.
- The rx gate closing on its own while the replay gate is closed, the
  clk_aon sideband, and configuration of the retry timeout and idle
  timer.
- The length of a reset, which is one step ending in the reset values,
  and the cycles of a transfer before ``tl_tx_ready`` falls for it.
- Transaction-layer faults, such as a beat with ``tl_tx_first`` low
  outside a transfer.
- Beat contents, which are reduced to the codeword number in each bank.

4 Results
=========

Both models are run with ``make model``. Each verifier is generated with
``rumur --threads 2 --deadlock-detection stuck --pack-state off
--set-capacity 1073741824``, compiled with ``cc -O2 -mcx16 -pthread`` and
run under a 300-second limit, two verifiers at a time. The results of the
last run of ``make model`` are given below.

=======================  ===========  =======  ===============================
Run                      States       Seconds  Configuration
=======================  ===========  =======  ===============================
link_messages_core_low   6,056,176    224      one flit per direction, faults,
                                               one reset of one end's
                                               clk_core, distances 0 to 3
link_messages_core_high  6,080,473    220      as above, distances 4 to 7
link_messages_both       7,047,031    209      one flit per direction, faults,
                                               one reset of both ends or of
                                               both domains of one end
link_messages_resets2    4,728,280    117      one flit per direction, no
                                               fault, two resets of any kind
link_messages_depth2     945,932      17       two flits per direction, no
                                               fault, no reset
link_pipeline            691,072      271      one block, including the
                                               liveness proof, lag 0
link_pipeline_lag1       630,492      260      as above, lag 1, coalescing
                                               delay of 3 steps
=======================  ===========  =======  ===============================

The rows come from one run of ``make model`` (12 minutes, beside the
project's checks of a ``make signoff``, run signoff_11). The flit count
raised the pipeline model from 238,084 states in 93 seconds, and the
covered end of a pending replay from 602,145 states, so both pipeline
runs use most of the limit. Beside two sign-off runs they passed it,
and ended with no error after 312 seconds when run without it. At lag 1 with the coalescing delay of 4 steps the
run passed the limit on the loaded machine, so the lag-1 run takes a
delay of 3 steps. Its cover "ACK by delay" is still hit, and a
delay of 4 is covered at lag 0.

Run times depend on the load of the machine. The two runs of
link_messages_core took 161 to 233 seconds in repeated runs, and a split
into three runs saves little, because most of their states follow any
reset. Two further runs were made by hand and are not part of
``make model``, because they exceed the limit. Every kind of reset in one faulty
run reached 8,453,439 states in 286 seconds, and two resets of both
domains of one end with faults reached 12,684,159 states in 324 seconds.
Neither found an error.

``make model-traces`` runs each variant of section 6 and fails unless
that variant fails with the expected check. Its traces are kept in
``build/murphi/traces``. The search runs on two threads, so a repeated
run can return a different trace of about the same length.

5 Findings and decisions
========================

The cases that the models forced are listed below with what was decided.
Cases F1 to F4, F8, F14, F17, F18 and F19 have counterexamples in
section 6.

====  ===========================================  ===========================
Case  Situation                                    Decision
====  ===========================================  ===========================
F1    an answer to a request of an earlier life    each request carries a
      arrives after a reset and ends the wait      tag that survives the
      while the far end still uses the old         reset, the answer echoes
      numbering                                    it, and only the answer to
                                                   the latest request ends
                                                   the wait
F2    an ACK or NAK raised before a request is     a received request clears
      sent after the answer and retires the new    the pending ACK and NAK,
      life's codewords                             and the transmit path
                                                   keeps the order of tl_ack
F3    the transaction layer sends data or idles    a waiting acknowledgment
      while an acknowledgment flit waits, which    or initialization flit is
      ends the post-replay hold                    offered first, with
                                                   tl_tx_valid high
F4    the buffer is full when a replay ends, so    the replay ends when the
      tl_tx_ready cannot stay high                 PCS takes its last beat,
                                                   and the hold blocks
                                                   replays only
F5    the retry timer is stopped while waiting,    the timer runs while
      yet repeats the request while waiting        waiting and raises the
                                                   request on expiry
F6    a NAK or timeout during the hold             held, and started when the
                                                   hold ends unless every
                                                   entry that it covers is
                                                   retired
F7    a number 2048 from expected is neither       such a number is ahead
      behind nor ahead
F8    the idle close is decided in the cycle in    tl_tx_valid at the pin
      which a beat 0 moves                         counts as work, and work in
                                                   the drain cycle cancels the
                                                   close
F9    a reset of the receiving end                 codewords delivered but not
                                                   acknowledged are delivered
                                                   again, as defined in 2.3
F10   an ACK retires entries that the running      the replay still resends
      replay has not read yet                      them from the unchanged
                                                   SRAM
F11   a held replay whose entries are all          dropped, also when codewords
      retired before it starts                     were stored since, which
                                                   wait for their own
                                                   acknowledgment or timeout
F12   the registered tl_tx_ready must rise for     its next value depends on
      beat 1                                       the handshake of the cycle,
                                                   with no path from the
                                                   inputs to the output
F13   with tags, a request that repeats before     the specification requires
      its answer can arrive                        a retry timeout longer
                                                   than the round trip, the
                                                   coalescing delay and the
                                                   far end's longest replay,
                                                   which the models assume
F14   a reset of both domains clears the tag       the reset lasts at least
      counter, so a new request can repeat the     2,048 cycles, so every
      tag of an answer still in flight, and the    answer to a request from
      answer ends the wait                         before it arrives during
                                                   it and is dropped
F15   with coalesced ACKs, data can overtake an    an ACK by the count of 16
      ACK and a NAK can come before it             or the delay of 64 cycles,
                                                   a duplicate ACKs at once,
                                                   and a duplicate, a request
                                                   or a reset clears the
                                                   count
F16   in the model, later NAKs overtake a pending  the model moves a pending
      ACK until it falls half the numbers behind   ACK up to expected - 1
      the far end                                  when a NAK is raised
F17   the gates close with a flit uncovered, and   an uncovered flit counts
      its delay stops with the rx clock            as work of the rx region
F18   an answer's verdict falls in the cycle in    the answer counts as one to
      which the timer repeats the request, so the  the superseded request and
      wait ends with the repeated request still    is ignored, and the wait
      to leave tl_ack, which it does as            ends only with the answer
      tl_tx_open rises                             to a request already on
                                                   tl_ack
F19   a transaction layer that registers tl_ack    a flit waits from the
      lets a sequenced codeword move in the cycle  cycle after tl_ack, and
      of tl_ack, and a NAK then starts a replay    replay_ctrl starts no
      in the cycle of its beat 1 while the flit    replay while it counts a
      waits                                        flit that can wait, for a
                                                   lag of up to 3 cycles
====  ===========================================  ===========================

No check fails in the checked build. With the half-space switch set to
the earlier rule, no state reaches a number 2048 away, so F7 was a gap in
the text only. With the request-clearing switch set to the earlier rule,
the pipeline model still passes, because the stale ACK of F2 comes from
the order in which the transaction layer sends.

A reset of both domains restarts the request tags at 0. Under the earlier
rule, with no minimum length, one such reset causes no failure at these
sizes (7,933,405 states with faults, no error). The answer still in flight
then answers a request of a life that never ended its wait, and that
request has already set the far end to the new life's first number. The
new life can end its wait with that old answer, though, while the answer
to its own request is still in flight, and a second short reset turns
this into the case of 6.1 (section 6.7). With the minimum length, the runs
with one reset and faults and with two resets and no fault find no error.

Neither model showed F18 under the earlier rule. In the message model a
timeout and the receipt of an answer are separate steps. Taken in one
order, the wait has ended and the timeout is disabled. Taken in the
other, the repeat has already given the request a fresh tag and the
answer is stale, so its runs had only the outcomes of the current rule.
The pipeline model reached the cycle, but it raised the repeated request
in the cycle of the expiry instead of one cycle later, let an answer with
the latest tag arrive before its request had left tl_ack, and had no
check on a request after the wait. It now has the registered expiry of
replay_ctrl, answers that follow their request, and the check of section
3.3. That check is made at tl_ack and ``tl_tx_open``, because the model's
transaction layer never offers a sequenced codeword in the cycle in which
a flit is on tl_ack (section 3.4).

Case F16 concerns the model only. Without the move, the message model
fails with an ACK of a number never sent after 47 steps. A receiver raises
ACK 0 while its own end replays, then raises two NAKs that leave first by
priority and let the far end retire four numbers, and ACK 0 arrives four
behind, which at eight sequence numbers reads as ahead. In the block an ACK
leaves tl_ack before any NAK raised two or more cycles later, and the
transaction layer keeps that order, so the ACK falls behind by a few
numbers at most.

6 Counterexamples
=================

6.1 Stale answer after a reset (F1)
-----------------------------------

The message model finds this case with tags disabled, in the trace mode,
in 22 steps. Ends A and B both start after a reset.

1. Both ends send a request. A's retry timer expires first, and A sends a
   second request.
2. B answers both of A's requests. A answers B's request, and B ends its
   wait.
3. A receives the first answer and ends its wait. The second answer is
   still in flight to A.
4. A sends sequenced codeword 0. B delivers it, and the count or the
   delay raises ACK 0, which is not yet sent.
5. A is reset alone and sends a new request.
6. A receives the second answer and ends its wait, before B has seen the
   new request.
7. B sends ACK 0 and then receives the new request.
8. A sends its new codeword 0 and receives ACK 0, which retires it before
   B has received it.
9. A corrupted copy of the new codeword 0 then makes B raise NAK 0, which
   A ignores as behind oldest. Codeword 0 is never resent and B drops
   everything after it.

A testbench replays this with the block as A and a far-end model as B.
The far-end model holds its second answer and its ACK until after the
reset. With the current rules the block ignores the second answer,
because its tag belongs to the request before the reset, and keeps
``tl_tx_open`` low until the answer to the new request arrives.

6.2 ACK overtaken by the answer (F2)
------------------------------------

The message model finds this case with the request-clearing switch
disabled, in the trace mode, in 19 steps.

1. A and B initialize.
2. A sends codeword 0. B delivers it, and the count or the delay raises
   ACK 0, which is not yet sent.
3. A is reset alone and sends a request.
4. B receives the request, sets expected to 0 and raises an answer. ACK 0
   is still pending.
5. B sends the answer first, by priority.
6. A receives the answer, ends its wait and sends its new codeword 0.
7. B sends ACK 0, and A retires the new codeword 0 before B has received
   it. A corruption of that codeword then stalls the link as in 6.1.

In the block the ACK leaves tl_ack within a cycle, so the case arises
where the transmit path holds the ACK, for example while a replay keeps
``tl_tx_ready`` low. A testbench makes B the block, holds its ACK in the
transmit-path model until the answer has left tl_ack, and checks that the
ACK goes out first or not at all.

6.3 Data ends the hold while a flit waits (F3)
----------------------------------------------

The message model finds this case in 17 steps. The pipeline model finds
the same case in cycles, with ``tl_tx_valid`` left low for a cycle.

1. B has codeword 0 outstanding and an initialization answer waiting for
   its transmit path.
2. B's retry timer expires and B replays codeword 0. The answer still
   waits when the replay ends, and the hold begins.
3. The timer expires again during the hold, and the replay is held.
4. B's transaction layer offers sequenced codeword 1 instead of the
   answer, or leaves ``tl_tx_valid`` low for a cycle.
5. The hold ends, and the second replay starts with the answer still
   waiting.

With a short retry timeout this repeats, and A never gets its answer.
With both ends replaying, neither ACK goes out. A testbench sets a small
retry timeout, keeps a NAK or timeout pending across the end of a replay,
and checks that the waiting control flit leaves before the next replay.

6.4 No post-replay hold
-----------------------

With the hold removed, the message model finds in 12 steps that the timer
expires right after a replay and the next replay starts before the
waiting flit. The hold of the specification is therefore needed. In the
pipeline model the same change causes no failure, because its
transaction layer offers a waiting flit in the first cycle in which
``tl_tx_ready`` is high, and a beat 0 that moves delays any replay start.
The hold protects a transaction layer that needs more cycles for that.

6.5 Hold with a full transmit buffer (F4)
-----------------------------------------

The pipeline model finds this case when the replay ends at its last read
and the hold forces ``tl_tx_ready`` high, as in the earlier text.

1. After initialization a control flit and sequenced codeword 0 are
   sent while ``pcs_tx_ready`` is mostly low, and the buffer of three
   beats fills.
2. The timer expires and codeword 0 is replayed. The replay ends with two
   beats in the buffer and ``pcs_tx_ready`` low.
3. The hold forces ``tl_tx_ready`` high.
4. A control codeword is accepted, and its beat 1 finds no room.

With the replay ending when the PCS takes its last beat, the buffer is
empty when the hold begins, and the case cannot occur. A testbench holds
``pcs_tx_ready`` low across the end of a replay, offers a control
codeword as soon as ``tl_tx_ready`` rises, and checks that the replay's
last beat leaves before it.

6.6 Idle close in the cycle of a beat 0 (F8)
--------------------------------------------

The pipeline model finds this case with the earlier close, which drops
``tl_tx_ready`` in the cycle after the decision and sees only the
registered ``tl_tx_valid``.

1. After initialization the block is idle with ``tl_tx_ready`` high.
2. In the cycle in which the idle count reaches the idle timer, the
   transaction layer presents beat 0 of a sequenced codeword, and it
   moves.
3. The region drops ``tl_tx_ready`` for the close, and beat 1 finds it
   low.

Either of the current rules prevents it. The pin counts as work, so the
count does not reach the timer in that cycle, and beat 1 in the drain
cycle cancels the close. A testbench sets a small idle timer and offers a
codeword in the cycle in which the count reaches it, and again in the
drain cycle.

6.7 Stale answer after short resets of both domains (F14)
---------------------------------------------------------

The message model finds this case with the reset of both domains ending
at once, in the trace mode, with two resets and no fault, in 22 steps.
End A is the one reset, and both ends start after a reset.

1. A and B send their requests, both with tag 0.
2. A is reset in both domains. Its first request is still on the way to
   B, and its new request again carries tag 0.
3. B answers the old request, and A answers B's request, after which B
   ends its wait. A sends its new request, which B answers too.
4. A receives the answer to its old request, whose tag matches, and ends
   its wait. The answer to its new request is still in flight.
5. A sends codeword 0. B delivers it, and the count or the delay raises
   ACK 0.
6. A is reset in both domains again and sends a request with tag 0.
7. A receives the answer to the request of its previous life and ends its
   wait before B has seen the new request.
8. B sends ACK 0, then receives the new request. A sends its new codeword
   0 and receives ACK 0, which retires it before B has received it.

With the minimum length, both old answers arrive during the reset and are
dropped. A testbench holds the far end's answer to the block's request
back in the channel, resets both domains for 2,048 cycles and releases
the answer during the reset, then checks that the block waits for the
answer to its new request and that no codeword is lost.

6.8 Gates close with an uncovered flit (F17)
--------------------------------------------

The pipeline model finds this case in 7 cycles when an uncovered flit
does not count as work.

1. After initialization an in-order verdict leaves one flit uncovered,
   with no ACK raised.
2. Two cycles later the region is otherwise idle, and the idle close is
   decided.
3. The drain cycle has no work, so the gates close at its end while the
   flit is still uncovered.

The coalescing delay then stops with the rx clock, and the ACK is raised
only after the next codeword opens the rx gate. A testbench sets an idle
timer below 64, sends one sequenced codeword and checks that ``pm_idle``
stays low until the ACK has left ``tl_ack``.

6.9 Answer in the repeat cycle (F18)
------------------------------------

The pipeline model finds this case in 5 cycles when an answer whose
verdict falls in the repeat cycle ends the wait, as under the earlier
rule. Cycle 0 is the first cycle after the reset.

1. The block outputs its first request, and the transaction layer sends
   it in cycles 1 and 2.
2. The retry timer expires in cycle 2, so cycle 3 is the repeat cycle.
3. In cycle 3 the verdict of the answer to the first request ends the
   wait, and the request is raised again with the next tag.
4. In cycle 5 the repeated request is on tl_ack and ``tl_tx_open`` is
   high.

A sequenced codeword offered in cycle 5 is stored as number 0 and leaves
ahead of the request. The far end delivers it, the request sets the far
end's expected number back to 0, codeword 1 then arrives ahead and is
NAKed, and the replay delivers codeword 0 a second time. With the current
rule the answer in cycle 3 is ignored, and the wait ends only with the
answer to the repeated request. To test the case, the far end's answer is
timed so that its verdict falls in the cycle after the retry timer
expires, and the check is that the block keeps ``tl_tx_open`` low, outputs
the repeated request and ends the wait with the answer to it.

6.10 Replay ahead of a late flit (F19)
--------------------------------------

The pipeline model finds this case in 7 cycles with a transaction layer
of lag 1 and the replay start of release 1.1, which does not count the
flits from tl_ack. Cycle 0 is the first cycle after the reset.

1. The block outputs its request, which is on tl_ack in cycle 1, and
   the answer's verdict in cycle 1 ends the wait. The transaction layer
   sends a control flit in cycles 1 and 2.
2. A duplicate in cycle 3 raises an ACK, which is on tl_ack in cycle 5.
3. In cycle 5 a sequenced beat 0 moves, as the rule allows in the cycle
   of tl_ack, and the verdict of a NAK of the window's first codeword is
   taken.
4. In cycle 6, the cycle of beat 1, the NAK starts a replay, while the
   ACK flit waits from that cycle on.

The ACK then leaves behind the replay. With the flit count, the replay
is kept back until the ACK's beat 0 has moved in cycle 7, and the model
starts it in cycle 8, with the ACK's beat 1. ``make model-traces`` keeps
this trace as pipeline_lag_before_flit. The earlier check alone, on a
flit that waited at the end of the last replay, finds no error in this
variant (903,653 states), so a failure of that check with a lagging
transaction layer was not reproduced with this model. To test the case, a transaction layer of lag 1 offers a
sequenced codeword in the cycle of ``tl_ack_valid`` while a NAK arrives,
and the check is that the flit is accepted on ``tl_tx`` before the first
replayed beat 0 leaves ``pcs_tx``.
