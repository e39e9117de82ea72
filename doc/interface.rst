..
   ------------------------------------------------------------------
   interface.rst    Toliman-FEC ports, registers and ordering rules
   ------------------------------------------------------------------

=====================================
Toliman-FEC interface
=====================================

1 Ports
=======

Every data port is synchronous to the rising edge of clk_core. The ports
are listed by edge in the following table. Directions are seen from the
block.

=================  =====  ======  ===========  ===============================================
Port               Dir    Width   Clock        Function
=================  =====  ======  ===========  ===============================================
clk_core           in     1       (clock)      link clock of 1.0625 or 1.2 GHz, south edge centre
clk_aon            in     1       (clock)      100 MHz always-on clock, west edge
clk_scan           in     1       (clock)      200 MHz scan shift clock, west edge
rst_core_n         in     1       async        reset of the clk_core domain, active low
rst_aon_n          in     1       async        reset of the clk_aon domain, active low
pcs_rx_data        in     640     clk_core     received beat
pcs_rx_valid       in     1       clk_core     pcs_rx_data holds a beat
pcs_rx_early       in     1       clk_core     high exactly one cycle before each beat 0
pcs_tx_data        out    640     clk_core     transmitted beat
pcs_tx_valid       out    1       clk_core     pcs_tx_data holds a beat
pcs_tx_first       out    1       clk_core     the beat is beat 0 of a codeword
pcs_tx_ready       in     1       clk_core     the PCS takes the beat in this cycle
tl_tx_data         in     640     clk_core     beat from the local transmit path
tl_tx_valid        in     1       clk_core     tl_tx_data holds a beat
tl_tx_first        in     1       clk_core     the beat is beat 0 of a transfer
tl_tx_kind         in     2       clk_core     0 sequenced, 1 control, 2 configuration,
                                               3 reserved; valid with beat 0
tl_tx_ready        out    1       clk_core     the block takes the beat in this cycle
tl_tx_open         out    1       clk_core     the window has room for a sequenced codeword
tl_tx_seq          out    12      clk_core     number for the next sequenced codeword
tl_rx_data         out    640     clk_core     corrected beat of a good in-order flit
tl_rx_valid        out    1       clk_core     tl_rx_data holds a beat
tl_rx_first        out    1       clk_core     the beat is beat 0
tl_ack_valid       out    1       clk_core     an acknowledgment for the transmit path to send
tl_ack_kind        out    2       clk_core     0 ACK, 1 NAK, 2 initialization request,
                                               3 initialization answer
tl_ack_seq         out    12      clk_core     number that the flit carries
tl_ack_tag         out    12      clk_core     request tag of the initialization kinds,
                                               0 with ACK and NAK
pm_idle            out    1       clk_aon      the regional gates are closed after the idle
                                               timer
pm_wake_req        in     1       clk_aon      the power manager asks the block to stay awake
pm_wake_ack        out    1       clk_aon      every regional gate is held open
scan_mode          in     1       static       selects clk_scan at both clock roots
scan_en            in     1       clk_scan     shift enable, and test enable of the gates
scan_in            in     32      clk_scan     scan chain inputs
scan_out           out    32      clk_scan     scan chain outputs
=================  =====  ======  ===========  ===============================================

Every output is driven from a register, except ``scan_out``, which is the
last flop of each chain.

2 Receive interface (pcs_rx)
============================

The PCS drives a codeword as two beats on consecutive cycles, with
``pcs_rx_early`` high in the cycle before beat 0. There is no flow control.
Codewords may follow each other with no gap, so ``pcs_rx_early`` can be
high in the cycle of beat 1. The framing rules and the handling of a
missing beat are given in the specification, section 3.2.

3 Transaction-layer receive interface (tl_rx)
=============================================

Only good, in-order sequenced flits appear on ``tl_rx``. Beat 0, with
``tl_rx_first`` high, leaves 12 cycles after the cycle in which beat 1 was
on ``pcs_rx_data``, and beat 1 follows in the next cycle. The data is the
corrected codeword, parity included. There is no flow control.
``tl_rx_data`` holds its last beat while ``tl_rx_valid`` is low, so the
bus does not toggle between flits. A reset of clk_core's domain can
change it once, in the cycle in which the reset acts. After a
reset of clk_core's domain, ``tl_rx`` can deliver again up to
``window_limit`` flits that it delivered before the reset and that were
not yet acknowledged (specification, section 4.4).

4 Transmit input (tl_tx)
========================

A transfer is two beats. Beat 0 has ``tl_tx_first`` high and carries the
kind on ``tl_tx_kind``. A beat moves when ``tl_tx_valid`` and
``tl_tx_ready`` are both high. Beat 1 must be offered in the cycle after
beat 0 has moved, and ``tl_tx_ready`` never falls between the two beats of
a transfer. A beat 1 that comes late is a transaction-layer fault. The
block then waits for it with ``tl_tx_ready`` high, and the transfer holds
the regional gates open, so ``pm_idle`` stays low until beat 1 moves.

``tl_tx_ready``, ``tl_tx_open`` and ``tl_tx_seq`` are driven from
registers, with no combinational path from the tl_tx inputs. The next value
of ``tl_tx_ready`` depends on whether beat 0 moved in the current cycle.
``tl_tx_ready`` is low while the replay gate is closed, during reset,
during a replay and when the transmit buffers are full. It also falls for
a replay that is due, in the cycle after one in which no beat 0 moved,
unless a flit from ``tl_ack`` can wait (section 4.1). This holds also when
an acknowledgment drops the replay in that cycle (specification, section
4.3). ``tl_tx_ready`` then rises again in the next cycle, with nothing
sent, unless another rule holds it low. A replay dropped while it is held
does not lower it. After a replay it rises in the fourth cycle after the
one in which the PCS takes the last replayed beat, unless another rule
holds it low. After ``tl_tx_valid`` rises while the replay gate is closed,
``tl_tx_ready`` rises in the second cycle.

The transmit buffers hold five beats. Outside a transfer,
``tl_tx_ready`` is low for them in cycle m when, of the beats to be sent
that moved on ``tl_tx`` up to cycle m - 1, more than three had not been
taken by the PCS up to cycle m - 2.

``tl_tx_open`` must be sampled with beat 0 of a sequenced codeword. The
transaction layer puts ``tl_tx_seq`` into that codeword's header, and
computes the CRC and the parity. ``tl_tx_seq`` changes in the cycle after
beat 0 of a stored sequenced codeword moves, and ``tl_tx_open`` one cycle
after that. Beat 0s of two transfers are at least two cycles apart, so no
codeword is stored beyond the window limit from which ``tl_tx_open`` was
computed. A configuration packet's new limit reaches ``tl_tx_open`` in the
third cycle after its beat 0 moves (section 9). The block takes the beat after
an accepted beat 0 as beat 1 whatever ``tl_tx_first`` and ``tl_tx_kind``
say, and accepts and drops a beat with ``tl_tx_first`` low outside a
transfer. Both are transaction-layer faults.

4.1 Flits from tl_ack
---------------------

An acknowledgment or initialization flit raised on ``tl_ack`` in cycle
``c`` waits from cycle ``c + 1`` until its beat 0 moves on ``tl_tx``. While
a flit waits, the transaction layer must offer it, with ``tl_tx_valid``
high, before any sequenced codeword or configuration packet. A sequenced
or configuration beat 0 offered in cycle ``c`` itself may therefore move
ahead of the flit.

The lag ``L`` of a flit is the number of cycles from ``c`` to the cycle
``c + L`` in which it is first offered with ``tl_tx_valid`` high. When a
transfer is in progress in cycle ``c + L``, the flit is offered in the
cycle after that transfer's beat 1 has moved, and a flit queued behind
another is offered in the cycle after the beat 1 of the one before it.
The block supports a lag of 0 to 3 cycles. For such a transaction layer
no replay starts while a flit waits, so every waiting flit moves on
``tl_tx`` ahead of the next replay and leaves ``pcs_tx`` ahead of every
codeword that the replay sends.

To keep this order, replay_ctrl counts the flits raised on ``tl_ack``
whose beat 0 has not yet moved, as the following table gives. While the
count is not 0 no replay starts, and neither in the cycle of
``tl_ack_valid`` nor while the count is not 0 is ``tl_tx_ready`` lowered
for one, so a flit offered when the buffers have room moves at once. A
due replay starts in the first cycle in which ``tl_tx_ready`` is low
outside a transfer and the count is 0. A flit raised in that cycle waits
behind the replay.

Flits hold a due replay back for at most 15 cycles. After that
``tl_tx_ready`` falls and the replay starts whatever the count, and the
flits that are counted then wait behind it. The 15 cycles are counted
over every cycle in which the replay is due and held, whether or not
they follow each other. The bound is reached in two ways:

- a stream of flits, one every ``L + 1`` cycles or closer at a lag of
  ``L``, which the block raises when the far end replays, since it
  answers each duplicate at once;
- a flit that cannot move because ``tl_tx_ready`` is low for full
  transmit buffers, when ``pcs_tx_ready`` holds them full for about 15
  cycles or more while the replay is due.

Any other flit never waits behind a replay for a lag of 0 to 3.

=============================================  ==============================
Event in a cycle                               Count
=============================================  ==============================
``tl_ack_valid``                               + 1, up to 3
control beat 0 moves                           - 1, down to 0
``tl_ack_valid`` and a control beat 0 moves    unchanged
sequenced or configuration beat 0 moves        0, or 1 with ``tl_ack_valid``
reserved beat 0 moves                          unchanged, or + 1 with
                                               ``tl_ack_valid``
``tl_tx_ready`` high outside a transfer and    0, or 1 with ``tl_ack_valid``
``tl_tx_valid`` low, three or more cycles
after the last ``tl_ack_valid``
count at 3                                     falls only to 0, as above
reset                                          0
=============================================  ==============================

A count of 3 stands for a queue that may be longer, so control beats no
longer count it down. The count assumes that every control transfer
carries a flit from ``tl_ack``. A transaction layer that also sends control
flits of its own can let a replay start ahead of a waiting flit. The
replay that is due waits until the transaction layer has started the
flits that it holds, offers a sequenced codeword, or leaves
``tl_tx_valid`` low three or more cycles after the last ``tl_ack_valid``.

5 Transmit output (pcs_tx)
==========================

A beat moves when ``pcs_tx_valid`` and ``pcs_tx_ready`` are both high. The
beats of one codeword leave in order, beat 0 with ``pcs_tx_first`` high,
and codewords never interleave. ``pcs_tx_ready`` may fall in any cycle,
also between the beats of a codeword, and paces the block to the link
rate. New codewords leave in the order in which they were accepted on
``tl_tx``. A replay sends its codewords in sequence order, after the
codeword in progress.

6 Acknowledgment output (tl_ack)
================================

``tl_ack_valid`` is high for one cycle for each acknowledgment, and the
transmit path must take it, as there is no flow control. ACKs are
coalesced. An ACK for in-order flits is raised when 16 of them are
uncovered, or 64 cycles after the verdict of the oldest uncovered one,
whichever comes first, and a duplicate raises one at once
(specification, section 4.6). Each ACK carries the number of the last
flit forwarded on ``tl_rx`` and covers every flit before it. Seen at the
ports, the ACK of a count of 16 leaves ``tl_ack`` at the earliest in the
cycle in which the sixteenth flit's beat 0 is on ``tl_rx``, and the ACK
of the delay at the earliest 64 cycles after the oldest uncovered flit's
beat 0 was on ``tl_rx``. A higher pending kind can hold it back further. For ACK and NAK
it sends a control flit with that acknowledgment kind and
``tl_ack_seq`` as the acknowledged number. For the initialization kinds it
sends a flit of that kind with ``tl_ack_seq`` in its sequence number field
and ``tl_ack_tag`` in its acknowledged-number field. Initialization flits
are offered with ``tl_tx_kind`` = 1, like control flits. The transmit path
must send these flits in the order in which they leave ``tl_ack``. It may
replace a waiting ACK by a newer ACK in its place, but must send every NAK
and initialization flit, and must send every pending acknowledgment flit
before its next sequenced codeword, counted from the cycle after the
flit's ``tl_ack_valid`` (section 4.1).

A flit waits behind a replay only when its ``tl_ack_valid`` falls while
that replay runs or in the cycle in which it starts, or when flits have
held the replay back for 15 cycles (section 4.1), in a stream or behind
full transmit buffers. For a transaction layer within the supported lag
the flit then waits for that replay alone. A replay of ``N`` codewords
that starts in cycle ``s`` ends when the PCS takes its last beat, which
with ``pcs_tx_ready`` high is in cycle ``s + 2N + 4``. ``tl_tx_ready``
rises in ``s + 2N + 8``, and the flit's beat 0 is on ``pcs_tx`` in cycle
``s + 2N + 10``. For ``tl_ack_valid`` in ``s + 1`` this is ``2N + 9``
cycles, or 521 cycles for a replay of 256 codewords, the window limit. At
the link rate of one codeword in 3.2 cycles the same replay takes about
3.2 ``N`` + 9 cycles, or 828 cycles. Each flit queued ahead of it adds two
cycles. Without a replay, a flit of lag ``L`` offered with the buffers
empty is on ``pcs_tx`` in cycle ``c + L + 2``. A flit of lag 0 raised in
the cycle in which ``tl_tx_ready`` is low for a dropped replay (section
4) is on ``pcs_tx`` one cycle later.

A transaction layer beyond the supported lag can let a replay start
ahead of the flit once its count has been cleared. Replays start at
least 12 cycles apart, and the post-replay hold lets the flit out ahead
of the next replay once it is offered. For a flit that waits alone the
first replay starts no earlier than ``c + 5``, so a flit of lag ``L``
above 3 can wait behind at most ``ceil((L - 4) / 12)`` replays, which is
one replay up to a lag of 16 cycles. A flit raised while another flit
still waits can meet a replay from ``c + 2``, because the control beat 0
of the flit ahead counts it down (section 4.1), so it can wait behind at
most ``ceil((L - 1) / 12)`` replays. Each of these replays sends at most
256 codewords, so each adds at most 522 cycles with ``pcs_tx_ready``
high.

While the block waits for initialization it repeats its request each
time the retry timer expires. The cycle after the expiry is the repeat
cycle, and the repeated request, with the next tag, is on ``tl_ack`` two
cycles after it, or three cycles when an initialization answer leaves
ahead of it. An answer whose beat 1 was on ``pcs_rx_data`` 10 cycles
before the repeat cycle has its verdict in the repeat cycle and is
ignored (section 9). Every request of a life is therefore on ``tl_ack``
before ``tl_tx_open`` rises, and no initialization request leaves
``tl_ack`` once ``tl_tx_open`` has risen, until the next reset of
clk_core's domain (specification, section 4.4).

When ``rst_core_n`` falls, the
transmit path drops every flit that it has taken from ``tl_ack`` and not
yet sent, because those flits belong to the life that the reset ends.

7 Configuration registers
=========================

The configuration registers are written only by configuration packets on
``tl_tx`` (specification, section 5) and cannot be read. Their reset
values and ranges are in that section.

8 Power-state sideband (pm)
===========================

The signals follow a four-phase handshake on clk_aon, given in the
specification, section 6.3. Each output is a clk_aon register, and each
crossing between the clocks is a two-flop synchronizer, so every bound
below counts edges of the clock that receives the crossing and holds at
every phase between clk_core and clk_aon.

The core is idle while every regional gate is closed. It enters the
idle state one cycle after the gates close, which is ``idle_timer`` + 3
cycles after the last cycle with work (specification, section 6.2). It
leaves the idle state at the second rising clk_core edge after a cycle
in which ``pcs_rx_early`` or ``tl_tx_valid`` is high at the pin. A wake
request passes a clk_aon input register and then the two-flop
synchronizer into clk_core, and opens the gates at the edge after it.
The core therefore leaves the idle state, and ``tl_tx_ready`` rises
unless another rule holds it low, at the fourth rising clk_core edge
after the clk_aon edge that first samples ``pm_wake_req`` high, or
at the fifth when a clk_core edge falls together with that clk_aon edge.

The bounds of the sideband and the event that each one counts from are
given in the following table. The bound from ``pm_wake_req`` to
``pm_idle`` includes the crossing into clk_core, and holds while five
clk_core cycles are shorter than one clk_aon cycle, which is true at
every clk_core period below 2 ns.

=================  ==========================================  ==========================================
Output             Reference event                             Bound
=================  ==========================================  ==========================================
``pm_idle``        the core enters or leaves the idle state    takes the new state within 3 clk_aon cycles
``pm_idle``        the clk_aon domain leaves reset, at the     takes the core's idle state within 3 clk_aon
                   third rising clk_aon edge after             cycles
                   ``rst_aon_n`` rises
``pm_idle``        the clk_aon edge that first samples         low from the third rising clk_aon edge after
                   ``pm_wake_req`` high                        it, so within 4 clk_aon cycles of the rise
                                                               of ``pm_wake_req``, and low while the request
                                                               stays high
``pm_idle``        ``pm_wake_ack`` high                        low for as long as ``pm_wake_ack`` is high
``pm_wake_ack``    rise of ``pm_wake_req``                     rises within 8 clk_aon cycles
``pm_wake_ack``    fall of ``pm_wake_req``                     falls within 8 clk_aon cycles
``pm_wake_ack``    the core or the clk_aon domain leaves       rises within 8 clk_aon cycles
                   reset with ``pm_wake_req`` high
``pm_idle``,       the clk_aon edge that first samples         low from the second rising clk_aon edge after
``pm_wake_ack``    ``rst_aon_n`` low                           it, so within 4 clk_aon cycles of the fall of
                                                               ``rst_aon_n``, and low until the clk_aon
                                                               domain leaves reset
=================  ==========================================  ==========================================

After the request falls, the gates follow their own rules again. The
synchronized request counts as work, so the idle timer runs from the
last clk_core cycle in which it was high, which is up to one clk_aon
cycle and three clk_core cycles after the fall at the pin.

9 Requests that meet
====================

Where two requests can meet on one resource in one cycle, the outcome is
given by the following table.

============================================  =============================================
Case                                          Outcome
============================================  =============================================
received ACK and NAK in one cycle             cannot happen, since one flit carries at
                                              most one acknowledgment and verdicts are
                                              at least two cycles apart
ACK and NAK raised in one cycle               only when the coalescing delay ends in the
                                              cycle of a verdict that raises a NAK; both
                                              are raised, the NAK leaves first, and the
                                              far end ignores the ACK, which is behind
                                              the NAK's number
coalescing delay ends with an in-order        one ACK, with that flit's number, and no
verdict                                       flit stays uncovered
duplicate with uncovered flits                one ACK of expected - 1 at once, which
                                              covers them
initialization request received with          the uncovered flits are dropped with the
uncovered flits                               pending ACK and NAK, and no ACK is raised,
                                              also when the delay ends in that cycle
uncovered flits and idle-timer close          an uncovered flit counts as work of the rx
                                              region, so the gates stay open until its
                                              ACK is raised
ACK, NAK and initialization kinds due on      one per cycle, by the priority of the
tl_ack together                               specification's section 4.5; none is lost,
                                              except an ACK replaced by a newer ACK
NAK during a replay, up to the cycle in       retires entries before its number and
which the PCS takes the last replayed beat    starts no second replay
ACK during a replay                           retires entries; the replay goes on
retry timeout and an ACK in one cycle         the ACK is applied first; if it retires an
                                              entry the timer restarts and no replay
                                              starts
retry timeout and a NAK in one cycle          one replay, from the oldest entry after the
                                              NAK's retirement
NAK or retry timeout and a sequenced beat 0   the NAK or timeout acts first; the
in one cycle                                  codeword is not among the entries that its
                                              replay covers, but is resent if that
                                              replay begins
NAK with the timer stopped by a replay        as NAK during a replay
configuration packet during traffic           applies in the second cycle after its beat
                                              0 moves; a codeword in progress is not
                                              affected, and a sequenced beat 0 in the
                                              cycle after the packet's beat 1 is judged
                                              by the old window limit
window limit lowered below the count          tl_tx_open stays low until the count is
outstanding                                   below the new limit
sequenced codeword offered while the window   accepted and discarded, next unchanged
is full (tl_tx_open low)
control codeword while the window is full     accepted and sent
tl_tx_valid and idle-timer close in one       tl_tx_valid at the pin counts as work,
cycle                                         so the gates stay open
pcs_rx_early and idle-timer close in one      the open request wins
cycle
initialization request received while         answered, expected not loaded; the wait
waiting                                       goes on until an answer arrives
initialization answer with an old tag         ignored; the wait goes on
initialization answer with the latest tag,    ends the wait; the retry timer's expiry in
verdict one cycle before the repeat cycle     the same cycle repeats no request, and
                                              tl_tx_open rises two cycles after the
                                              verdict
initialization answer with the latest tag,    ignored as an answer to the request that
verdict in the repeat cycle                   the repeat supersedes; the tag advances,
                                              the repeated request leaves tl_ack two or
                                              three cycles later, and the wait goes on
                                              until its answer arrives
initialization answer to the superseded       ignored, as an answer with an old tag
request, verdict after the repeat cycle
initialization request received with an       the pending ACK and NAK are cleared and
ACK or NAK pending                            the answer is raised
NAK or retry timeout from the cycle after     held; the replay begins when the hold
the PCS takes the last replayed beat until    ends, unless it is dropped
the post-replay hold ends
acknowledgment that retires every entry       the replay is dropped and resends nothing,
covered by a held or due replay that has      also codewords stored since, which wait
not begun                                     for their own acknowledgment or timeout;
                                              see section 4 for ``tl_tx_ready``
ACK or NAK in the cycle in which a replay     as ACK or NAK during a replay; the replay
starts                                        is sent in full
NAK or retry timeout while a flit from        held while the count of section 4.1 is
tl_ack can wait, or in the cycle of           not 0, for at most 15 cycles;
tl_ack_valid                                  tl_tx_ready is not lowered for it then
                                              or in the cycle of tl_ack_valid, so the
                                              flit moves first
replay held for 15 cycles by a stream of      tl_tx_ready falls and the replay starts;
flits                                         the counted flits wait behind it
tl_ack_valid in the cycle in which a          the replay starts, and the flit waits for
replay starts, or during a replay             it and leaves ahead of the next one
sequenced or configuration beat 0 in the      may move ahead of the flit, which waits
cycle of tl_ack_valid                         from the next cycle
initialization answer while not waiting       ignored
reset of clk_core during a transfer           the transfer is lost; the transfer rules
                                              hold until tl_tx_ready falls, in the third
                                              cycle after the one in which rst_core_n
                                              falls, and outputs fall when the
                                              synchronized reset acts
reset of clk_aon during the wake handshake    pm_wake_ack falls; the core releases the
                                              gates when the request falls through the
                                              synchronizer
============================================  =============================================
