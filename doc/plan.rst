..
   ------------------------------------------------------------------
   plan.rst    Toliman-FEC block specification
   ------------------------------------------------------------------

=====================================
Toliman-FEC block specification
=====================================

1 Design
========

Toliman-FEC terminates one x2 link of the accelerator's scale-up fabric.
On the receive side it decodes RS(128,124) flits from the PCS, corrects up
to two symbol errors, checks the CRC-32 and the sequence number, forwards
good in-order flits to the transaction layer, and asks the local transmit
path to send acknowledgments. On the transmit side it stores every
sequenced codeword in a replay window of 256 codewords, forwards new and
replayed codewords to the PCS, and resends from the oldest unacknowledged
codeword on a NAK or a retry timeout.

The block is one hardened level, ``toliman_fec``, implemented flat on
ASAP7 with ten ``fakeram_256x128`` SRAMs. Its clock, ``clk_core``, runs at
1.0625 GHz (0.941 ns), or at 1.2 GHz (0.833 ns) in the faster speed grade,
from the same layout. Every received and transmitted beat is 640 bits (64
symbols), and the decoder accepts one codeword every two cycles, which is
531 M codewords/s against the link's 332 M codewords/s, and 600 M
codewords/s at 1.2 GHz.

The reference model in ``model/`` is bit-exact with this document and is
the arbiter wherever a table below leaves a bit open.

2 Flit format
=============

2.1 Symbols and beats
---------------------

A flit is one codeword of 128 ten-bit symbols, 1,280 bits. Flit bit ``b``
is bit ``b mod 10`` of symbol ``b / 10``. Beat 0 carries flit bits 0 to
639 (symbols 0 to 63) and beat 1 carries bits 640 to 1279 (symbols 64 to
127). Bit ``k`` of a beat's data bus is flit bit ``640 * beat + k``.

The fields of a flit are listed in the following table.

===========  ============  ====================================================
Flit bits    Symbols       Field
===========  ============  ====================================================
1:0          0             flit kind
13:2         0 to 1        sequence number
15:14        1             acknowledgment kind
27:16        1 to 2        acknowledged sequence number
29:28        2             reserved, sent as 0, ignored on receipt
1207:30      3 to 120      payload
1239:1208    120 to 123    CRC-32
1279:1240    124 to 127    RS parity
===========  ============  ====================================================

The flit kinds are given below.

=====  ======================  ===============================================
Code   Kind                    Sequence number field
=====  ======================  ===============================================
0      sequenced               the flit's own number
1      control                 0, ignored
2      initialization request  the sender's next sequence number
3      initialization answer   the sender's oldest unacknowledged number
=====  ======================  ===============================================

Acknowledgment kinds are 0 (none), 1 (ACK), 2 (NAK) and 3 (reserved,
treated as none). Only control flits carry an acknowledgment. Sequenced and
initialization flits are sent with acknowledgment kind none. In a
sequenced flit the acknowledged sequence number is sent as 0 and ignored
on receipt. In an initialization flit it carries the request tag of
section 4.4. This keeps a replayed
codeword from carrying a stale acknowledgment, because the window stores
whole codewords and nothing rewrites them.

Sequence numbers are 12 bits and wrap. A number ``a`` is behind ``b`` when
``(b - a) mod 4096`` lies in 1 to 2047, and ahead of ``b`` when
``(a - b) mod 4096`` lies in 1 to 2048.

2.2 Galois field and code
-------------------------

Symbols are elements of GF(2^10) with the primitive polynomial
``p(x) = x^10 + x^3 + 1``. Symbol bit ``k`` is the coefficient of
``alpha^k``, where ``alpha`` is a root of ``p(x)`` (``alpha = 0x002``).

Symbol ``i`` of a flit is the coefficient of ``x^(127 - i)`` in the
codeword polynomial ``c(x)``, so symbol 0 has the highest degree. The
generator polynomial is

    ``g(x) = (x + 1)(x + alpha)(x + alpha^2)(x + alpha^3)``

and the code is systematic. The parity symbols 124 to 127 are the
coefficients of ``x^3`` to ``x^0`` of ``m(x) x^4 mod g(x)``, where ``m(x)``
holds symbols 0 to 123 as coefficients of ``x^127`` to ``x^4``.

The syndromes of a received word ``r(x)`` are

    ``S_j = r(alpha^j) = sum over i of r_i alpha^(j (127 - i))``,
    for ``j`` = 0 to 3.

An error of value ``Y`` in symbol ``i`` has the locator
``X = alpha^(127 - i)``, whose logarithm ``127 - i`` is called its
position.

2.3 CRC-32
----------

The CRC uses the polynomial 0x04C11DB7, not reflected. The register starts
at 0xFFFFFFFF. For each flit bit from 0 to 1207 in ascending order, the bit
is XORed with register bit 31, the register shifts one place towards bit
31, and 0x04C11DB7 is XORed into it when that XOR was 1. The result is
inverted, and bit ``31 - t`` of it is sent in flit bit ``1208 + t``, so the
CRC goes out most significant bit first. This is CRC-32/BZIP2 of the 151
bytes formed by flit bits ``8j`` to ``8j + 7``, with flit bit ``8j`` as the
most significant bit of byte ``j`` (check value 0xFC891918 for the ASCII
string 123456789).

With this placement the received message bits 0 to 1239 form one
polynomial ``M(x) = sum of f_b x^(1239 - b)``. The received field is read
back with flit bit ``1208 + t`` as bit ``31 - t``. The XOR of the
recomputed CRC and this value is the CRC residue, whose bit ``k`` is the
coefficient of ``x^k``. It equals ``(M(x) mod G(x))`` XOR 0x1D576223, so it
is zero for a good flit and linear in the error pattern.
An error of value ``v`` in message symbol ``i`` (0 to 123) adds
``v'(x) x^(1230 - 10 i) mod G(x)`` to the residue, where ``v'(x)`` holds
symbol bit ``k`` as the coefficient of ``x^(9 - k)``. Note that this
reverses the symbol's bits against its GF(2^10) reading. Errors in parity
symbols do not change it. The residue table ``T(i) = x^(1230 - 10 i) mod
G(x)`` for ``i`` = 0 to 123 gives each term by one carry-less multiply. This lets the verdict use the residue of the
received message and the error values, without waiting for the corrected
beats.

3 Decoder
=========

3.1 Closed-form solver
----------------------

With two errors ``(X1, Y1)`` and ``(X2, Y2)`` the syndromes give

    ``D = S1^2 + S0 S2``, ``N1 = S0 S3 + S1 S2``, ``N2 = S1 S3 + S2^2``,

    ``sigma1 = N1 / D``, ``sigma2 = N2 / D``.

The locators are the roots of ``x^2 + sigma1 x + sigma2``. With
``x = sigma1 z`` this becomes ``z^2 + z = c``, ``c = N2 D / N1^2``. A
1,024-entry table gives one root ``z0`` for each ``c`` of trace 0, the one
whose bit 0 is 0, and holds 0 for ``c`` of trace 1. With this field the
trace of ``c`` equals bit 7 of ``c``. The entries of trace 0 are a linear
function of ``c``, so the table can be built as an XOR matrix, whose value
for ``c`` of trace 1 is never used. Then

    ``X1 = sigma1 z0``, ``X2 = X1 + sigma1``,
    ``Y1 = S0 (z0 + 1) + S1 / sigma1``, ``Y2 = S0 + Y1``.

The decoder classifies each codeword as follows.

==========================================  =============================
Condition                                   Outcome
==========================================  =============================
S0 = S1 = S2 = S3 = 0                       no error
D = 0, N1 = 0, S0 /= 0, S1 /= 0             one error, X = S1 / S0,
                                            Y = S0
D /= 0, N1 /= 0, N2 /= 0, trace(c) = 0      two errors as above
any other syndrome                          uncorrectable
==========================================  =============================

A corrected codeword is also uncorrectable if a position is above 127 (a
locator outside the shortened code). The two positions of a two-error
solution always differ, because ``X1 + X2 = sigma1`` is not zero. An
uncorrectable codeword is dropped whatever its CRC. No correction is
applied to it, so its beats and CRC residue are those received.
A codeword with three or more symbol errors may be miscorrected into
another codeword, and the CRC-32 then catches it.

3.2 Pipeline
------------

Cycle counts below start at the cycle in which the last beat of a codeword
is on ``pcs_rx_data``. The register stage ``n`` holds its result in cycle
``n`` after that cycle. The first corrected beat is on ``tl_rx_data`` with
``tl_rx_valid`` in cycle 12, which is the latency limit. The second beat
follows in cycle 13.

=====  ==============================================================
Stage  Work
=====  ==============================================================
1      last beat captured in the input registers
2      partial syndromes and raw CRC of the beat
3      accumulated syndromes S0 to S3, CRC residue of the message
4      D, N1, N2, and the single-error terms
5      inverses of D, N1 and S0 by table, N2 D, S1 D
6      sigma1, c, S1 / sigma1, single-error locator
7      z0 from the quadratic-root table, trace check
8      X1, X2, Y1, Y2
9      positions by logarithm table, range and distinctness checks
10     corrected beat 0 and header, CRC term of the errors
11     CRC and sequence verdict, acknowledgment decision
12     tl_rx output register, beat 0
=====  ==============================================================

The inverse table holds 0 for 0, and the logarithm table holds 1023 for 0,
which the range check rejects. The logarithm table needs only positions 0
to 127, and any other locator, 0 included, fails the range check. Stages 6
to 8 compute the two-error
formulas for every codeword, with ``S1 / sigma1`` formed as
``(S1 D) / N1``, so their values are defined in every class.

The delay line holds each beat for the nine cycles from stage 1 to stage
10. It is a ring of nine 640-bit entries, one of which is selected in each
cycle by a one-hot slot register that advances every cycle. The selected
entry is read, and in the same cycle it is written if the input register
holds beat 0 or beat 1 of a framed codeword, so a beat is read exactly nine
cycles after it was written and just before its entry is reused. Each entry
has its own clock gate (section 6.5), so only the entry that takes a beat
is clocked. An entry that held no beat is read as stale data, which the
corrector never uses, because it takes the line only in the two cycles of
a decoded codeword. The slot register is reset to entry 0, and the entries
have no reset. The solver is pipelined at one codeword per cycle, so
back-to-back codewords never queue.

A codeword's beats arrive on consecutive cycles. ``pcs_rx_early`` is high
exactly one cycle before each beat 0, and may coincide with beat 1 of the
previous codeword. Beat 0 is the beat with ``pcs_rx_valid`` high in the
cycle after ``pcs_rx_early``, and beat 1 the beat with ``pcs_rx_valid``
high in the cycle after beat 0. If ``pcs_rx_valid`` is low in either of
these cycles the codeword is discarded and handled as an uncorrectable
flit, whose cycle counts start in the second cycle after ``pcs_rx_early``,
whichever beat is missing. A valid beat outside this framing is ignored.
An early-valid in the cycle of beat 0 marks no new codeword, and the PCS
must never drive one there.

4 Link protocol
===============

4.1 Receive verdicts
--------------------

A received flit is good when it is decodable and its CRC residue after
correction is zero. The receiver keeps an expected sequence number and a
NAK-sent flag. While the link is initialized the verdicts are as follows.

============================================  ===============================
Flit                                          Action
============================================  ===============================
good sequenced, number = expected             forward on tl_rx, expected + 1,
                                              clear NAK-sent, count the flit
                                              as uncovered (section 4.6)
good sequenced, number behind expected        drop, raise ACK of expected - 1,
                                              clear the uncovered count
good sequenced, number ahead of expected      drop, raise NAK of expected
                                              unless NAK-sent, set NAK-sent
good control, ACK n                           pass ACK n to the transmit side
good control, NAK n                           pass NAK n to the transmit side
good control, kind none or reserved           no action
good initialization request, number n         expected = n, clear NAK-sent,
                                              drop pending ACK and NAK and
                                              the uncovered count, raise
                                              initialization answer with the
                                              oldest unacknowledged number
                                              and the request's tag
good initialization answer                    ignored unless waiting
                                              (section 4.4)
uncorrectable, CRC residue not 0, or a        drop, raise NAK of expected
framing error                                 unless NAK-sent, set NAK-sent
============================================  ===============================

Answering a duplicate with an ACK keeps a lost ACK from causing an endless
replay, and that ACK covers every uncovered flit. Only one NAK is raised
for each gap, and the far end's retry timer covers a lost NAK.

4.2 Transmit window
-------------------

The transmit side keeps the next sequence number ``next`` and the oldest
unacknowledged number ``oldest``. Entries ``oldest`` to ``next - 1`` are
outstanding. A sequenced codeword accepted on ``tl_tx`` while
``tl_tx_open`` was high is written into window slot ``next mod 256`` and
sent, and ``next`` advances. The transaction layer must put
``tl_tx_seq`` into the header. ``tl_tx_open`` is high when fewer than the
window limit are outstanding and the link is not waiting for
initialization. A sequenced codeword offered while ``tl_tx_open`` is low
is accepted and discarded.

Control codewords are sent and never stored. They are admitted while the
window is full, so two ends with full windows cannot deadlock.
Configuration packets are neither sent nor stored. Initialization flits are
offered as control codewords (``tl_tx_kind`` = 1). A transfer of kind 3 is
accepted and discarded.

An ACK ``n`` with ``n`` in ``oldest`` to ``next - 1`` retires every entry
up to and including ``n``. A NAK ``n`` with ``n`` in ``oldest`` to
``next`` retires every entry before ``n`` and, if entries remain, starts
a replay. Acknowledgments outside these ranges are stale and ignored. An
ACK or NAK acts on the window in the cycle after its verdict, before a
sequenced codeword whose beat 0 moves in that cycle is stored.

4.3 Replay and retry timer
--------------------------

The retry timer runs while the link is waiting for initialization, and
while entries are outstanding and no replay is in progress or held. It
expires in the cycle in which it has run for ``retry_timeout`` cycles,
and restarts from zero when it expires, when an acknowledgment retires an
entry and when a replay ends. An expiry while waiting raises the
initialization request again in the next cycle, which is called the
repeat cycle (section 4.4). Otherwise a replay starts.

The retry timeout must exceed the longest time in which the
acknowledgment of a codeword that arrived can come back. That time is the
round trip R, the coalescing delay T (section 4.6) and the far end's
longest replay, which holds the acknowledgment flit back (256 codewords at
3.2 cycles, 820 cycles), about 1,180 cycles in all. The reset value of
2,048 cycles meets it.

A replay begins at the next codeword boundary on ``tl_tx``. It drops
``tl_tx_ready``, reads the window from ``oldest`` to the value of
``next - 1`` at its start, and sends each codeword again. The replay ends
in the cycle in which the PCS takes the last beat of its last codeword.
A NAK in that cycle still falls in the replay. Acknowledgments
that arrive during a replay retire entries but do not change the replay,
so retired entries are still resent, and a NAK during a replay starts no
second one. New beats are refused
during a replay, so no SRAM is read and written in one cycle.

After a replay ends, no new replay may begin until the transaction layer
has either completed one transfer or left ``tl_tx_valid`` low for one
cycle in which ``tl_tx_ready`` was high. A discarded sequenced codeword
and a configuration packet count as completed transfers. During this time
``tl_tx_ready`` is not lowered for a replay, but it still falls while the
transmit buffers are full. A NAK or a retry timeout during this time is
held, and its replay begins when the time ends, from the oldest entry at
that point. Because the transaction layer offers a waiting control flit
before anything else (interface, section 4), such a flit always goes out
between two replays, and two ends that replay together still exchange
their ACKs.

A replay covers the entries that are outstanding when the latest NAK or
retry timeout that asks for it acts, which leaves out a codeword whose
beat 0 moves in that cycle. One that has not begun when
acknowledgments have retired all of them is dropped and resends nothing,
also when codewords are stored before it would have begun. Those
codewords wait for their own acknowledgment or retry timeout. An
acknowledgment that acts in the cycle in which a replay starts counts as
one during the replay and does not drop it.

A flit raised on ``tl_ack`` in cycle ``c`` waits from cycle ``c + 1``, and
the transaction layer may take up to 3 cycles to offer it, or longer
behind a transfer in progress or other flits (interface, section 4.1).
No replay starts while the block counts a flit that can still wait, and
``tl_tx_ready`` is not lowered for a replay in cycle ``c``, for at most
15 cycles, after which a due replay starts and the counted flits wait
behind it. The bound stops a stream of duplicate ACKs, which the far
end's replay causes, from holding a replay back for as long as that
replay lasts. The count rises with each flit raised, falls with each
control beat 0 on ``tl_tx``, and is cleared by a sequenced or
configuration beat 0, or by an idle cycle from ``c + 3`` on. During that
time ``tl_tx_ready`` is not lowered for the replay, so the flit moves
first and the replay begins after its beat 1. A flit therefore waits
behind a replay only when it is raised while that replay runs or in the
cycle in which it starts, and then behind that one replay alone, which
is at most 256 codewords (521 cycles with ``pcs_tx_ready`` high, about
828 at the link rate). A transaction layer slower than 3 cycles loses
this order. A flit that waits alone can then wait behind one replay for
every 12 cycles of lag beyond 4, and a flit queued behind another for
every 12 cycles of lag beyond 1 (interface, section 6).

4.4 Link initialization
-----------------------

After a reset of ``clk_core``'s domain the block is waiting for
initialization. It raises an initialization request carrying its next
sequence number on ``tl_ack``, and raises it again each time the retry
timeout passes without an answer. The first request is on ``tl_ack`` in
the cycle that the third rising clk_core edge after ``rst_core_n`` rises
begins (section 6.4). The first repeat cycle is ``retry_timeout - 1``
cycles after that request, and later ones are ``retry_timeout`` cycles
apart. While waiting, ``tl_tx_open`` is low, received sequenced flits are
dropped without acknowledgment, received ACK and NAK are ignored, and no
NAK is raised.

Each request carries a request tag in its acknowledged-number field (flit
bits 27:16). The block counts its requests in a 12-bit tag counter that a
reset of clk_core's domain does not clear. The counter advances once at
the start of every such reset, which gives the first request of the new
life its tag, and once with every repeated request. It is cleared while
``rst_core_n`` and ``rst_aon_n`` are both low, as at power-up. An answer
carries the tag of the request that it answers in the same field.

The longest time from raising a request to receiving its answer is the
round trip R (section 4.6), the far end's longest replay, behind which the
answer waits (820 cycles), and the few cycles of the answer's own wait,
about 1,120 cycles. The retry timeout must exceed it, or the wait never
ends, and the rule of section 4.3 asks for more. A reset of both domains
restarts the tags at 0, so the answer to a request from before that reset
could carry the tag of a request after it. Its minimum length is
therefore 2,048 cycles of clk_core (1.93 us), the retry timeout's reset
value, which exceeds that time. A request can leave the block only
before the reset, and the transaction layer drops every flit that it has
taken from ``tl_ack`` and not yet sent when the block's core reset begins
(interface, section 6). No port accepts anything during the reset, so
every answer to a request from before it arrives during the reset and is
dropped. The rule holds for every interval in which both resets are low
together, also where two resets from different sources overlap, so such
an overlap must last the full 2,048 cycles. A reset of both domains is
allowed at any time, also while the far end runs.

A good initialization answer received while waiting, whose tag equals the
tag of the latest request, sets the expected number to the answer's
number, clears NAK-sent and ends the wait. Every other answer is ignored.
The tag keeps an answer to an earlier request, still in flight after a
repeat, from loading a number that the far end has since moved past.

An answer's verdict cycle, at the end of which stage 11 takes its
verdict, is the tenth cycle after the one in which its beat 1 is on
``pcs_rx_data``. A request repeated in cycle ``r`` takes the next tag at
the end of ``r`` and is output on ``tl_ack`` in cycle ``r + 2``, or in
``r + 3`` when an initialization answer is output ahead of it. An answer
whose verdict falls in ``r`` answers the request that the repeat
supersedes and is ignored, although its tag still equals the tag counter
in that cycle. For an answer that carries the tag of the request before
the repeat, the outcome depends on its verdict cycle ``v`` as the
following table gives.

==============  ==============================================================
Verdict cycle   Outcome
==============  ==============================================================
``v < r``       the wait ends and no request is repeated, also when the timer
                expires in ``v`` itself (``v = r - 1``), and the tag counter
                keeps its value
``v = r``       ignored, the request is repeated with the next tag and the
                wait goes on until an answer to it arrives
``v > r``       ignored, as an answer with an earlier tag
==============  ==============================================================

The wait therefore ends only in a cycle without a repeat, and only with
the answer to a request that has already been output on ``tl_ack``. No
initialization request is output on ``tl_ack`` once ``tl_tx_open`` has
risen, until the next reset of clk_core's domain, so the first sequenced
codeword of a life always follows the last request of that life. An
answer ends the wait only if its verdict falls before the next repeat
cycle, which comes at least ``retry_timeout - 3`` cycles after its
request was output on ``tl_ack``.

If an answer in cycle ``r`` ended the wait as well, the repeated request
would be output on ``tl_ack`` in the cycle in which ``tl_tx_open`` rises.
A sequenced codeword offered in that cycle would leave ahead of the
request, the request would set the far end's expected number back to that
codeword's number, and the far end would deliver the codeword a second
time after the NAK and the replay that follow. The pipeline model shows
this case in a trace of 5 cycles.

A request received while not waiting is handled by its row of the table in
section 4.1. The pending ACK and NAK are dropped, because they count in the
far end's numbering from before its reset. A request received while
waiting only raises its answer. Because the link delivers in order, a
repeated request always reaches the far end before the first sequenced
flit that follows the answer.

The transmit path must send every pending acknowledgment flit before the
next sequenced codeword that it offers. Otherwise a sequenced flit can
reach a far end that is still waiting for its answer, which drops it.

A reset loses the codewords in flight and those outstanding in the window
of the end that was reset. The far end resends its outstanding codewords
from its window, beginning at the number in its answer, so up to the far
end's ``window_limit`` codewords that left ``tl_rx`` before the reset but were
not yet acknowledged leave ``tl_rx`` again after it.

A counter that restarted at each reset would let an answer to a request of
the previous life end the new wait while the far end still counts in the
old numbering, which the message model shows in a trace of 22 steps. A
reset of both domains without the minimum length leads to the same case
after two such resets, in a trace of 22 steps.

4.5 Acknowledgment output
-------------------------

At most one acknowledgment leaves on ``tl_ack`` in a cycle. Each kind has
its own pending register, and the highest pending one goes out first:
initialization answer, initialization request, NAK, then ACK. A newer ACK
replaces a pending one, since ACKs are cumulative. A raise of a kind that
is being output in the same cycle stays pending. A received initialization
request clears the pending NAK and ACK, which refer to the far end's
numbering before its reset.

4.6 Acknowledgment coalescing
-----------------------------

The receiver raises one ACK for several in-order flits. It counts the good
sequenced flits forwarded since it last raised an ACK, which are called
uncovered, and raises an ACK of the last forwarded number when the count
reaches N = 16, in the verdict cycle of the sixteenth flit. Otherwise it
raises that ACK in cycle ``v + T``, with T = 64, where ``v`` is the
verdict cycle (stage 11) of the oldest uncovered flit. Both values are
fixed. The count and the delay react to the verdicts as the following
table gives.

==========================================  ==============  ====================
Event                                       Count           ACK raised
==========================================  ==============  ====================
in-order flit, count below N after it       count + 1       none
in-order flit that makes the count N        cleared         its number
cycle ``v + T``                             cleared         expected - 1
in-order flit in cycle ``v + T``            cleared         its number, once
duplicate                                   cleared         expected - 1
NAK raised                                  unchanged       none
initialization request while not waiting    cleared         none, also in cycle
                                                            ``v + T``
reset of clk_core's domain                  cleared         none
any other verdict                           unchanged       none
==========================================  ==============  ====================

While the block waits for initialization no flit is forwarded, so the
count stays 0. An ACK of expected - 1 raised after a NAK is behind the
NAK's number, and the far end ignores it as stale. An uncovered flit
counts as work of the rx region (section 6.2), so the delay keeps counting
until the ACK is raised.

With both directions at the link rate of 332 M codewords/s, which is one
codeword every 3.2 cycles of clk_core, each direction also carries one
ACK flit for every N codewords of the other direction. The share of data
codewords is then N / (N + 1), which is 94.1 % for N = 16, and a share of
90 % needs N of at least 9. At
the link rate N flits arrive in 51.2 cycles, less than T, so under full
load the count raises the ACK, and the delay only ends a burst or serves a
light load.

The round trip R, from sending a codeword to receiving an acknowledgment
raised at once, assumes at most 128 cycles (120 ns) each way in the PCS,
the lanes and the far PCS, and about 36 cycles in the blocks and the far
transaction layer: about 4 on the local transmit path, 13 on the far
receive path up to ``tl_ack``, about 3 in the far transaction layer, about
4 on the far transmit path and about 12 on the local receive path up to
the retirement. R is therefore about 292 cycles, or 91 codewords at the
link rate. The oldest uncovered flit waits at most T, so a codeword is
acknowledged within R + T = 356 cycles, which is 111 codewords. The
window of 256 covers that, so at window_limit 256 the window never stalls
the link.

With a window limit W below N, the far end stops after W outstanding
codewords, the count never reaches N, and every ACK comes from the delay.
The link then carries W codewords every R + T cycles. Window limit 1 gives
one codeword in about 356 cycles, against about 292 without coalescing,
and window limit 8 gives 8 codewords in 356 cycles. Window limits below 16
are therefore meant for test and bring-up.

5 Configuration
===============

A configuration packet is a two-beat transfer on ``tl_tx`` with
``tl_tx_kind`` = 2. Its fields are in beat 0 as the following table
gives, and beat 1 is ignored. A field of value 0, and a window limit above
256, leaves its register unchanged.

=========  ==============  ==========  =========================================
Bits       Field           Reset       Use
=========  ==============  ==========  =========================================
8:0        window_limit    256         most outstanding codewords, 1 to 256
31:16      retry_timeout   2048        cycles of clk_core before a replay or a
                                       repeated initialization request
47:32      idle_timer      64          idle cycles of clk_core before the
                                       regional gates close and pm_idle rises
=========  ==============  ==========  =========================================

The fields are taken from the tl_tx input register in the cycle after beat
0 is accepted, so a new value takes effect in the second cycle after beat
0 is accepted. This keeps the tl_tx_data pins, with their 470 ps input
budget, off any path across the block to the configuration registers.
``tl_tx_open`` is registered one cycle after the window limit, so a
sequenced beat 0 in the cycle after the packet's beat 1 is still judged by
the old window limit. A retry timeout lowered below the count already
reached ends the count at once, which starts a replay or repeats the
initialization request. A window limit below the number outstanding holds
``tl_tx_open`` low until acknowledgments bring the count below it. The
configuration registers sit on the ungated clock.

6 Clocks, gating and resets
===========================

6.1 Clocks
----------

The block has three clocks, listed below.

=========  ==========  ========================  ================================
Clock      Period      Source                    Registers
=========  ==========  ========================  ================================
clk_core   0.941 or    link PLL, south centre    every data interface, decoder,
           0.833 ns                              replay, transmit
clk_aon    10 ns       reference oscillator,     power-state sideband
                       west edge
clk_scan   5 ns        tester, west edge         every register in scan shift
=========  ==========  ========================  ================================

clk_aon is asynchronous to clk_core. A clock mux at each root selects
clk_scan while ``scan_mode`` is high.

One layout serves two speed grades of clk_core, given in the following
table. Every figure counted in cycles (latency, lengths of resets,
timers, windows) is the same in both, and so is the behaviour at the
ports in every cycle. The neighbours on the south and north edges keep
35% and 50% of the cycle, so the budgets of the edges follow the period.
The layout is built and repaired for the 1.2 GHz grade, which then holds
at 1.0625 GHz with the margin of the longer cycle.

============  ==========  ============  ============  ===================
Grade         Period      pcs_* budget  tl_* budget   Least decode rate
============  ==========  ============  ============  ===================
1.0625 GHz    0.941 ns    330 ps        470 ps        354 M codewords/s
1.2 GHz       0.833 ns    292 ps        416 ps        400 M codewords/s
============  ==========  ============  ============  ===================

The least decode rate is one codeword every three cycles in each grade.

6.2 Regional clock gates
------------------------

Three regional gates sit right after the clk_core mux and drive the
receive path (``rx``: input registers, decoder, verdict, tl_rx and tl_ack
registers), the replay path (``replay``: tl_tx input registers, window
control, SRAM clocks) and the transmit mux (``tx``). The configuration
registers, gate control, reset synchronizer and the captures of
``pcs_rx_early``, ``tl_tx_valid`` and the wake request stay on the ungated
branch. Each gate's test enable is ``scan_en``.

The gate control counts cycles in which no region holds work. A cycle in
which ``tl_tx_valid`` is high at the pin counts as a cycle with work, so
the gates never start to close in a cycle in which a transfer can begin.
The cycle after the count reaches the idle timer is a drain cycle. If it
still has no work, ``tl_tx_ready`` falls at its end and the gates pass no
further edge, so the drain cycle is ``idle_timer + 2`` and the gates close
``idle_timer + 3`` cycles after the last cycle with work
(``idle_timer + 1`` and ``+ 2`` after the last cycle of the synchronized
wake request). Work in the drain cycle cancels the close. The rx outputs
need no action, because a valid output register counts as work. The gates
reopen as follows:

- the registered ``pcs_rx_early`` opens the rx gate, so the input registers
  get the edge that captures beat 0;
- the registered ``tl_tx_valid`` opens the replay and tx gates, and
  ``tl_tx_ready`` rises one cycle later, so a quiet transmit side costs one
  cycle to wake;
- the synchronized ``pm_wake_req`` and the synchronized core reset hold
  all three gates open.

A region holds work while any of its pipeline stages is valid, an
acknowledgment is pending, an in-order flit is uncovered (section 4.6),
entries are outstanding in the window, a replay or a wait for
initialization is in progress, or a beat waits for ``pcs_tx_ready``. The
uncovered flits keep the rx gate open until their ACK is raised, because
the coalescing delay counts on the rx clock. ``tl_tx_ready`` is low while the replay gate is closed.
``tl_tx_open`` keeps its true value, which is high, because the window is
empty then.

6.3 Power-state sideband
------------------------

``pm_idle`` is high while the gates are closed after the idle timer. The
power manager can hold the block awake with a four-phase handshake:
it raises ``pm_wake_req``, the block opens every gate and raises
``pm_wake_ack``, the power manager lowers the request, and the block
lowers the acknowledgment and lets the gates follow their own rules. All
three signals are on clk_aon, and each crossing is a level through a
two-flop synchronizer.

6.4 Resets
----------

``rst_core_n`` and ``rst_aon_n`` are asynchronous, active low. Each passes
a two-flop synchronizer in its own domain and then acts as a synchronous
reset, because the kit's scan flops have no asynchronous reset. Datapath
registers have no reset. The minimum lengths are:

- ``rst_core_n``: 16 cycles of clk_core. This covers the synchronizer, the
  gate-enable register and two edges through every regional gate, which
  the synchronized reset holds open.
- ``rst_aon_n``: 4 cycles of clk_aon, with clk_aon running.
- ``rst_core_n`` and ``rst_aon_n`` together: 2,048 cycles of clk_core
  (1.93 us), both low together with both clocks running. This exceeds the
  longest time from an initialization request to its answer, so no answer
  to a request from before the reset arrives after it (section 4.4).

The core leaves reset at the third rising edge of clk_core after
``rst_core_n`` rises, and that edge already takes the inputs. While a
domain is in reset its ports accept nothing and its valid, ready and
acknowledgment outputs are low. ``tl_tx_open`` is low and ``tl_tx_seq``
is 0 from the cycle in which the reset acts, or one cycle later if the
gates were closed.

A reset of clk_core's domain alone empties the window, discards every flit
in flight, sets ``next`` and ``oldest`` to 0, loads the configuration reset
values and starts link initialization. ``pm_idle`` and ``pm_wake_ack``
fall within three cycles of clk_aon after the synchronized core reset
asserts, which is at most four clk_aon cycles after ``rst_core_n`` falls,
and ``pm_wake_ack`` rises again after
the reset if ``pm_wake_req`` is still high.

A reset of clk_aon's domain alone lowers ``pm_idle`` and ``pm_wake_ack``
and drops any wake request. The core sees the request fall through its
synchronizer and continues to move traffic.

A reset of both domains does what each reset alone does and also clears
the request tag counter (section 4.4).

6.5 Unit clock gates
--------------------

Inside the regions, every wide data register is clocked through a unit
gate of its own, so that at full load it is clocked only for the beats it
takes. A beat is valid in 62.5% of the cycles at the workload (664 M
beats per second each way), while a region gate stays open in every
cycle. The unit gates are the same kit ICG as the regional gates, with
``scan_en`` as test enable. Every enable is formed from registers
(``early_q`` of the gate control, the unit's own framing and valid
registers, the window pointers of replay_store), except that of the
pcs_tx data gate, which also depends on ``pcs_tx_ready`` at its pin. The following table lists
them with the share of cycles in which each is expected to pass an edge
at the workload.

=====================  ======  ============  ============================  ==========
Register group         Region  Bits x gates  Enable                        Clocked
=====================  ======  ============  ============================  ==========
delay line entries     rx      640 x 9       framed beat and slot of the   6.9%
                                             entry
rx_input beat data     rx      640 x 1       beat 0 or beat 1 slot, from   62.5%
                                             ``pcs_rx_early``
corrector beat data    rx      640 x 1       beat 0 or beat 1 of a         62.5%
                                             decoded codeword
seq_check stage 11     rx      128 x 5       decoded beat valid            62.5%
tl_rx data             rx      128 x 5       beat forwarded on ``tl_rx``   62.5% or
                                                                           less
tx_mux queue entries   tx      640 x 4       beat offered and write        15.6%
                                             pointer at the entry
pcs_tx data            tx      640 x 1       output register advances      62.5%
                                             with a beat
=====================  ======  ============  ============================  ==========

A unit gate sits under its regional gate, so the registers behind it are
also behind a regional gate and close with it. The rx_input gate opens in
the cycle after ``pcs_rx_early`` and the one after it, which are the two
slots that frame a codeword, and the register holds the last beat between
codewords. The syndrome and CRC trees then see no change between
codewords. The data registers of the corrector, seq_check and tx_mux
load only with a beat, as they did before through enables, so
``tl_rx_data`` and ``pcs_tx_data`` still change only with a beat, or
once in the cycle in which a reset of clk_core's domain acts.

The enables of the unit gates meet the clock at the gate, 159 to 233 ps
after the pin at SS, and not near the root as those of the regional
gates do (44 to 98 ps), so they have more time. The worst unit-gate
enable is that of the pcs_tx gate, which depends on ``pcs_tx_ready`` at
its pin (330 ps input delay), at 241 ps of slack at SS. The extra level
of gating adds about 50 ps to the insertion delay, which is 326 ps at SS
against the specification's 350 ps (clock report of sign-off run
signoff_06).

7 Floorplan
===========

7.1 Outline
-----------

The outline is derived from the synthesized netlist, with every flop
counted as its scan twin, and was frozen with the RTL. The figures are
given in the following table, those of the current netlist from its
floorplan report.

=============================  ===========================  ===========================
Figure                         Value                        Derivation
=============================  ===========================  ===========================
standard-cell area with scan   9,383 um2                    netlist of commit 3e52e01
SRAM area                      14,045 um2                   ten macros of 16.72 x 84 um
core                           267.462 x 168.480 um         frozen: 4,953 sites by 624
                               (45,062 um2)                 rows, 624 a multiple of 8
die                            276.48 x 172.80 um           1.6:1, core margin 2.16 um
                               (47,775.7 um2)               north and south
starting utilization           52.0%                        (9,383 + 14,045) / 45,062
=============================  ===========================  ===========================

The core height is a multiple of eight rows (2.16 um), so that SRAMs flush
with the north edge have their pins on M4 tracks. The east and west
margins (4.51 um) take up the rest of the 1.6:1 die.

7.2 SRAM row and channels
-------------------------

The ten SRAMs form one row along the north core edge, in five pairs.
Pair k holds slice k. Bank 0 is mirrored so that its pins face east,
across a channel, to bank 1, whose pins face west. The outer banks sit
flush with the west and east core edges. The row is 10 x 16.72 =
167.2 um wide, which leaves each of the five channels (267.462 -
167.2) / 5 = 20.05 um. A channel keeps at least 14 um of rows inside the
2 um halos of its two banks, so the core could be no narrower than
167.2 + 5 x 18 = 257.2 um. The band south of the row is 168.48 - 84 =
84.5 um tall and holds the decoder, with its input registers along the
south edge, and the clock root at the south centre.

Each channel holds, at its north end, its slice's tl_tx input registers
and tl_rx output registers, and the SRAM write and read registers below
them. The north control registers sit in the middle channel beside their
pins. Placement keeps a band of 24 um under the north edge for them.

7.3 Spare cells
---------------

Spare cells serve later fixes that change metal and vias only. Their
mix follows the fixes that a link-layer block usually needs, and the
initialization fault of release 1.0, which in gates is one more input on
the enable of the wait register and the expected number. A missing
qualifier on an enable or a valid takes an AND, NAND or NOR gate and an
inverter. A changed priority or select takes an AO22 as a 2:1 mux, or an
AOI or OAI gate. A comparison bit takes an XOR gate, a held or delayed
flag a flip-flop, and a rerouted long net a buffer.

About 1% of the 65,033 standard cells of release 1.0 are spares, in
twelve groups of 54 cells. A group holds the cells given in the
following table, and one tie cell that holds every spare input low.

=================  =====  ============================================
Cell               Count  Use
=================  =====  ============================================
INVx1              8      inversion, with every other gate
BUFx2              4      a rerouted net
NAND2x1, NOR2x1    6, 6   a qualifier on an enable or a valid
AND2x2, OR2x2      4, 4   the same, without an inverter
AOI21x1, OAI21x1   4, 4   a term added to a condition
AOI22x1, OAI22x1   3, 3   a changed priority
AO22x1             3      a 2:1 mux, with an inverter on its select
XOR2x1             2      a comparison bit
SDFHx1             2      a held or delayed flag
TIELOx1            1      the group's tie
=================  =====  ============================================

A fix is local to the unit that it changes, so the groups follow the
units. One group sits in each channel between the banks of a pair, by
the slice's store and tl registers, six in the decoder band south of the
SRAM row (three columns and two rows, at 17, 50 and 83% of the core
width and 30 and 70% of the band's height), and one in the west strip on
the cells of the power-state sideband. No point of the standard-cell
area then lies more than 52 um from a group's centre. Release 1.1 added
them in its ECO. From release 1.2 on, the flow places them in a stage of
its own between scan stitching and placement, at centres that it finds
by query from the placed SRAMs and units. They have their outputs open
and are marked dont_touch, so that no repair sizes or removes them.

The spare flip-flops are scan flops with D, SI, SE and the clock input
tied low, so they are no sinks of the clock tree and no part of a chain.
A fix that uses one takes its clock from a leaf net of the tree nearby
and stitches it into a chain beside it, and the block must then be timed
again.

8 Clocking and power
====================

8.1 Clock tree
--------------

clk_core enters at the south centre and passes the root mux and the
three regional gates within a few micrometres of its pin, so the gates'
enables see the clock about 52 ps after the pin at SS. The tree below
each gate is built of SLVT buffers on its own leaf nets, with trunks on
M6 and M7 at double width and spacing. The SRAM clock pins are taken off
the tree builder's macro tree and each is driven by a buffer beside the
nearest leaf buffer of the replay tree, so that the SRAMs are clocked
with the registers of their channel. The insertion budget is the
specification's 350 ps, and the tree builder is bounded to 40 ps of
skew. The unit gates of section 6.5 are placed with their registers,
and the tree builder builds a tree below each of them. The measured
figures, from the clock reports of both grades on the final layout of
release 1.3.2 (run signoff_11), are given in the following table. The
tree is the same in both grades. The worst enable at SS, that of the rx
gate, starts at a register, so it has the whole 108 ps less at 1.2 GHz.
At FF the worst is that of the tx_mux output gate, which starts at
``pcs_tx_ready``, whose budget shrinks with the period, so it has 70 ps
less.

=====================================  ==========  ==========
Figure                                 SS          FF
=====================================  ==========  ==========
insertion, clk_core                    313 ps      202 ps
skew over every region                 32 ps       37 ps
gate-enable slack, worst, 1.0625 GHz   211 ps      394 ps
gate-enable slack, worst, 1.2 GHz      103 ps      324 ps
=====================================  ==========  ==========

The port budgets count from the mean clock arrival at the port
registers, so the insertion delay does not eat into them, and the chip
balances its tree to that arrival (integration notes, section 3).

The SRAM has a typical-only timing view, which the constraints derate by
10% at every corner, so the timing of every path through the SRAM pins
is an estimate. So is the power of the SRAMs, which rests on the view's
typical figures, 89.2 mW of the 123.1 mW at the workload (run
signoff_06).

8.2 Power grid
--------------

The grid runs on M1 rails, M5 and M6 straps at a pitch of 5.4 um (0.12 um
and 0.288 um wide), and M8 and M9 straps of 1.6 um at the same pitch,
with a pair of M8 straps in every gap between the M6 pairs. Each M5 strap
of a net then meets an M8 strap of it every 5.4 um. The pitch of M8 and
M9 was set by the static IR drop: with M8 straps 21.6 um apart, half of
the drop lay below M9 and the block dropped 6.1% on VDD (runs/ir_01).
The 3% budget of the specification is 21 mV of the 0.7 V supply. The
block uses 11.4 mV on VDD and 11.0 mV on VSS at the workload in release
1.2 (run signoff_06; 13.1 and 12.3 mV in release 1.0, run signoff_04),
with each bump fed as its 16 um pad on the M9 straps. The layout of
release 1.3.2 uses 11.9 and 13.0 mV at 1.0625 GHz, and 13.2 and 14.5 mV
at the power of the 1.2 GHz workload (run signoff_11). The figures rest on
the assumed 6 mW of each SRAM and are estimates.

8.3 Standard-cell power
-----------------------

The chip carries 72 blocks, so the standard-cell power at full load is
budgeted at 42.3 mW, 15% below the 49.8 mW of release 1.1 (sign-off run
signoff_05, power at TT on the workload, SRAMs excluded). Half of that
figure was in flip-flops that were clocked in every cycle. The budget
below derives release 1.2's figure from release 1.1's by unit, scaling
the power of each gated register group by the share of cycles in which
it is clocked (section 6.5).

==========================  ============  ============  =================================
Part                        1.1 (mW)      1.2 (mW)      Basis
==========================  ============  ============  =================================
delay line registers        10.1          0.7           6.9% of cycles
delay line read mux         0             1.0           640 nine-way AND-OR trees
tx_mux registers            4.3           1.1           15.6% and 62.5% of cycles
seq_check registers         2.6           1.7           data at 62.5% of cycles
rx_input registers          1.7           1.1           62.5% of cycles
corrector registers         1.2           0.8           62.5% of cycles
clock leaf buffers          6.5           2.8           11,520 of 14,448 leaf loads behind
                                                        unit gates, clocked 24% on average
enable multiplexers         about 1       0             replaced by the gates
other cells                 22.4          22.4          unchanged
total                       49.8          about 31.6
==========================  ============  ============  =================================

The scaling takes a register's power as proportional to its clock edges,
which overstates the saving where data toggles dominate, so the budget
is held with a margin of about 10 mW rather than at the derived figure.
The measured figures are in the run records. Release 1.3.2 uses 33.6
mW at 1.0625 GHz and 38.0 mW at the 1.2 GHz workload (run signoff_11). The
faster grade is held to 47.8 mW, the budget above scaled with the clock,
since the switching and internal power of the cells follow it.
