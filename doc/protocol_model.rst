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
  block, seq_check and replay_ctrl with the replay store, transmit buffer
  and replay gate around them, and advances one clk_core cycle per step.
  The far end and the transaction layer are its environment.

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
                   request held during the post-replay hold, the hold itself
receiver           waiting for initialization, expected number, NAK-sent
pending flits      answer (number, tag), request (tag), NAK (number),
                   ACK (number), sent by priority answer, request, NAK, ACK
channel            one flit in flight per direction: kind, sequence number,
                   acknowledgment kind and number, life of the sender
=================  ==========================================================

The pending registers stand for the block's tl_ack registers and the
transaction layer's queue together. A flit leaves them only while the own
end is not replaying. Sequenced codewords are offered only while
``tl_tx_open`` is high, and a codeword offered while it is low is
discarded and still counts as a completed codeword for the post-replay
hold.

The retry timer is a nondeterministic timeout, enabled while entries are
outstanding, no replay runs and no replay is held, or while the end is
waiting and no request is pending. A reset of one end alone clears that
end and leaves the other end and both channels as they are. A reset of
both ends clears both.

Every sequence number of a stream is compared with others only by
difference, so the model keeps each stream relative to its sender's
oldest entry. A reset restarts the new numbering at any of the eight
distances from the old one, which is what stale flits in flight see after
a long enough earlier life. A reset of both ends uses one distance,
because both ends then wait and every stale number is either ignored or
overwritten. A trace mode keeps absolute numbers, so that a reset restarts
exactly at 0, and is used for the traces of section 6.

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
resets per run               1, of one end or both   any
request tags                 8                       4096
===========================  ======================  =========================

A second configuration runs two flits per direction with no fault and no
reset. A channel depth of two together with faults exceeds the time
limit (more than 28 million states with two faults and no reset), so the
faulty runs hold one flit per direction. The four pending registers and
the two window slots of each end still hold flits that wait or can be
resent while one flit is on the wire.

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
enabled in every state. From then on there are no losses, corruptions,
resets or new codewords. A timeout fires only when every channel, replay,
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
- Separate ordering between the block's tl_ack registers and the
  transaction layer's queue. The pending registers stand for both.
- Runs with more than one reset, and with two flits per direction and a
  fault or reset.
- A reset of both domains of one end, which clears its request tag
  counter (F14).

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
tl_ack output                          ``c + 1`` at the earliest, one kind a
                                       cycle by priority
ACK or NAK applied in replay_ctrl      ``c + 1``
beat in the tl_tx input register       ``t + 1``, SRAM write of its bank
tl_tx_seq after a stored beat 0        ``t + 1``
tl_tx_open after a stored beat 0       ``t + 2``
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
=====================================  ======================================

The retry timer counts while the replay machine is idle and entries are
outstanding or the link waits. It restarts when an acknowledgment retires
an entry and when a replay ends, and it expires in the same cycle as an
ACK only if the ACK retires nothing. A NAK during a replay retires entries
and starts nothing. A NAK or timeout during the hold is held and starts
its replay when the hold ends, if entries remain.

The environment delivers at most one verdict every second cycle, with ACK
and NAK numbers from oldest - 1 to the end of the window. The transaction
layer keeps the two beats of a transfer in consecutive cycles, may drop
``tl_tx_valid`` in any other cycle, and offers a waiting acknowledgment
flit before anything else. ``pcs_tx_ready`` and the idle-timer decision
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
resets per run           1                   any
=======================  ==================  ==============================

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
replay before a waiting flit            as in the message model, per cycle
replay path returns to rest             some reachable state cannot reach an
                                        idle, initialized, empty window
======================================  =====================================

The last check is a liveness property, which rumur proves by showing that
every reachable state can reach such a state. Cover properties confirm
that the collisions of interest occur: an ACK during a replay and in the
cycle the timer expires, a NAK during a replay and during the hold, a
replay read beside a write of the other bank, a replay read of a retired
codeword, a replay starting in the cycle of beat 1, a full-window replay,
a discarded sequenced codeword, a window limit lowered below the count,
both ends of the hold, and a codeword stored as the gate opens.

3.4 Not covered
---------------

The model leaves out the following.

- The numbers and tags carried on tl_ack, which are checked by kind only.
- The rx gate, the clk_aon sideband and configuration of the retry
  timeout and idle timer.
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
run under a 300-second limit. The results of the last run are given
below.

======================  ===========  =======  ================================
Run                     States       Seconds  Configuration
======================  ===========  =======  ================================
link_messages           7,645,323    177      one flit per direction, faults,
                                              one reset
link_messages_depth2    1,753,126    22       two flits per direction, no
                                              fault, no reset
link_pipeline           153,930      67       one block, including the
                                              liveness proof
======================  ===========  =======  ================================

Run times depend on the load of the machine. The message model took 146
to 190 seconds in repeated runs, which leaves a third of the limit.

``make model-traces`` runs each variant of section 6 and fails unless
that variant fails with the expected check. Its traces are kept in
``build/murphi/traces``. The search runs on two threads, so a repeated
run can return a different trace of about the same length.

5 Findings and decisions
========================

The cases that the models forced are listed below with what was decided.
Cases F1 to F4 and F8 have counterexamples in section 6.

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
                                                   hold ends if entries remain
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
F11   a held replay whose entries are all          dropped
      retired before it starts
F12   the registered tl_tx_ready must rise for     its next value depends on
      beat 1                                       the handshake of the cycle,
                                                   with no path from the
                                                   inputs to the output
F13   with tags, a request that repeats before     the models assume a retry
      its answer can arrive                        timeout longer than the
                                                   round trip, which the
                                                   specification does not
                                                   yet require
F14   a reset of both domains clears the tag       safe only under the
      counter, so a new request can repeat a       assumption of F13, and not
      tag still in flight                          modelled
====  ===========================================  ===========================

No check fails in the checked build. With the half-space switch set to
the earlier rule, no state reaches a number 2048 away, so F7 was a gap in
the text only. With the request-clearing switch set to the earlier rule,
the pipeline model still passes, because the stale ACK of F2 comes from
the order in which the transaction layer sends.

Case F14 follows from the counter rule of section 4.4 of the
specification. A tag still in flight after a reset of both domains was
raised after the last answer that the old life accepted, so it is the
second tag of a life or later. The new life raises its second tag only
one retry timeout after its first request. If that timeout is longer than
the round trip, every stale answer has arrived and been ignored by then.
Without that bound, the scenario of 6.1 recurs after a reset of both
domains, with the new life's repeated request matching the stale answer.

6 Counterexamples
=================

6.1 Stale answer after a reset (F1)
-----------------------------------

The message model finds this case with tags disabled, in the trace mode,
in 21 steps. Ends A and B both start after a reset.

1. Both ends send a request. A's retry timer expires first, and A sends a
   second request.
2. B answers both of A's requests. A answers B's request, and B ends its
   wait.
3. A receives the first answer and ends its wait. The second answer is
   still in flight to A.
4. A sends sequenced codeword 0. B delivers it and raises ACK 0, which is
   not yet sent.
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
disabled, in the trace mode, in 18 steps.

1. A and B initialize.
2. A sends codeword 0. B delivers it and raises ACK 0, which is not yet
   sent.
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

The message model finds this case in 16 steps. The pipeline model finds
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

With the hold removed, the message model finds in 14 steps that the timer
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
