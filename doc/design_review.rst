..
   ------------------------------------------------------------------
   design_review.rst    faults found in the plan and their cover
   ------------------------------------------------------------------

=====================================
Toliman-FEC design review
=====================================

1 Findings on the plan
======================

The plan was reviewed before design work, by reviewers who were given only
the requirements and the plan and worked concrete cases through it. Each
fault that they could show is listed in the following table with its
failing case, its severity, the fix taken into the specification and the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Ten 16.72 um SRAMs, five 15 um channels and two 15 um end strips
       need 272.2 um in a 270 um core, and 11 um channel rows get no taps.
     - high
     - Outer banks flush with the west and east core edges, no strip under
       14 um beside a macro, channels share the remaining width with at
       least 14 um of rows inside their halos.
     - Floorplan check in CI (keep-outs, orientation, channel widths), and
       the placement check of the sign-off run (taps).
   * - R2
     - Reset held 1,000 cycles with ``pcs_rx_early`` low: the rx gate never
       opens, so gated registers keep power-up values and control outputs
       stay unknown.
     - high
     - The synchronized core reset holds every regional gate open, and the
       minimum reset length covers the synchronizer, the enable register
       and two gated edges.
     - Four-state reset simulation (``make check-reset-x``), and the bench
       runs resets (a 1,000-cycle reset with every gate closed) and
       reset_start (random and all-ones start states).
   * - R3
     - Quiet link, gates closed, ``tl_tx_ready`` frozen high: the first
       beat of a control flit or configuration packet is lost.
     - high
     - ``tl_tx_ready`` is low while the replay gate is closed, a registered
       ``tl_tx_valid`` opens the gate, and ready rises one cycle later.
     - Bench run idle (control flit and configuration packet at idle,
       ready high in the second cycle after valid), and an RTL assertion
       that ready is low while the replay gate is closed.
   * - R4
     - The kit's SRAM model ORs a write into the old word and loses its
       output after an idle cycle, so a replay after the window wraps sends
       a corrupted codeword.
     - high
     - The project's own macro model (overwrite, read data valid in the
       cycle after a read), a read register that captures in that cycle,
       and stalls absorbed in registers.
     - Bench run replay, which wraps the window and replays rewritten slots
       under ``pcs_tx_ready`` stalls, compared bit for bit.
   * - R5
     - North outputs registered at the top of the south band drive 84 um
       over the SRAM row, control outputs come from the die centre, and
       the north-corner sinks are near the insertion limit.
     - high
     - Every north port is registered at the north end of its slice's
       channel, control outputs in the middle channel, and the clock trunk
       runs on M6 and M7 at double width.
     - Port budgets in the sign-off timing check (func mode), and the
       per-region insertion of the clock report.
   * - R6
     - At 48-symbol beats the accumulated syndromes land one stage late,
       and back-to-back codewords queue, so latency exceeds 12 cycles.
     - medium
     - The beat stays at 64 symbols.
     - Bench runs workload and decode: ``decode_latency_cycles`` over
       1,024 back-to-back codewords, each flit held to exactly 12 cycles
       (goal at most 12).
   * - R7
     - One end reset alone restarts its numbers at 0 while the far end
       expects 1,234, so both sides drop and NAK each other's flits for
       ever.
     - medium
     - Link initialization after reset, modelled in Murphi.
     - The message model, and bench run resets (``rst_core_n`` alone
       mid-traffic against a far end that keeps its state).
   * - R8
     - A delay line that carries both beats for their whole wait was
       counted at 13,400 flops.
     - medium
     - One 640-bit line of 11 stages, and the outline taken from the trial
       netlist.
     - Cell and flop counts of the trial synthesis.

2 Findings on the protocol
==========================

A second reading of the plan and the requirements found the five protocol
cases below. Each held for the plan as first written, and each is settled
in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Idle link, replay gate closed, ``tl_tx_ready`` and ``tl_tx_open``
       both low: a transmit path that waits for ``tl_tx_open`` before
       raising valid never wakes the block.
     - high
     - ``tl_tx_open`` keeps its true value while the gate is closed, which
       is high because the window is empty. Only ``tl_tx_ready`` is low.
     - Bench run idle, with a transaction layer that waits for
       ``tl_tx_open``.
   * - P2
     - Replayed codewords carry the acknowledgment of their first sending,
       and after a reset of the far end they retire flits that never
       arrived.
     - high
     - Sequenced flits carry acknowledgment kind none. ACK and NAK travel
       only in control flits, which are never stored.
     - Every bench run checks the acknowledgment fields of each sequenced
       codeword on ``pcs_tx``, with a far end that ignores them, and the
       runs replay and resets exercise replays after resets.
   * - P3
     - One lost initialization answer hangs the link, and an answer cannot
       be told from a request, so it is answered again with a wrong
       number.
     - high
     - Request and answer are separate flit kinds. The request repeats on
       the retry timer until answered. Answers are taken only while
       waiting and are never answered.
     - Message model, and bench run init (lost request, corrupted and lost
       answers, stale tags within a life and across a reset).
   * - P4
     - A lost ACK makes the far end resend a flit already forwarded, the
       receiver NAKs the duplicate, and the replay repeats for ever.
     - medium
     - A flit behind the expected number raises an ACK of the last good
       one, a gap raises one NAK until the expected flit arrives, and NAK
       n retires every entry before n.
     - Message model, bench run lost_ack (duplicates answered by ACK and
       never forwarded twice), and run errors (corrupted ACK flits).
   * - P5
     - Both ends replay full windows with lost ACKs. Low ready also blocks
       control flits, the timers expire again during the replays, and the
       link hangs.
     - high
     - The retry timer stops during a replay and restarts after it, and
       after each replay ready stays high until a waiting control flit has
       gone out.
     - Pipeline and message models, and bench run dual_replay (both ends
       replay full windows with ACKs lost both ways).

3 Findings on the signed-off block
==================================

The block of sign-off run 3 was read as a hand-off would be: the
specification, interface, integration notes, constraints, flow scripts,
run records, the routed picture and the worst paths. Each fault found is
listed in the following table. The RTL changes that they called for
carry their id.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Both ends send data at the link rate. Every in-order flit raises
       its own ACK, which must go out before the next sequenced codeword,
       so at most half of the codewords carry data.
     - high
     - ACKs are coalesced: one ACK after 16 in-order flits, or 64 cycles
       after the oldest one not yet covered (specification, section 4.6).
     - Message and pipeline models, bench run workload
       (``FIGURE data_share_pct``, fails below 90), and every run's
       acknowledgment predictor.
   * - H2
     - One end resets both domains while the far end's answer to its
       first request is in flight. The tags restart at 0, and the old
       answer ends the new wait.
     - high
     - A reset of both domains lasts at least 2,048 cycles, longer than
       the longest answer time, and is then allowed at any time
       (specification, sections 4.4 and 6.4). No RTL change.
     - Message model (reset of both domains while the far end runs),
       bench run resets (the held answer arrives 16 cycles before the
       end of a 2,051-cycle reset of both domains).
   * - H3
     - The interface gives the outcome of two transaction-layer faults,
       but the RTL asserts on both, so no run shows the outcome. Once
       shown, a beat 1 offered with ``tl_tx_first`` high and kind 2
       also loaded the configuration registers.
     - medium
     - The configuration load follows the transfer framing of
       replay_ctrl, so only a beat 0 loads.
     - Bench run config (28 faulty transfers, assertions turned off
       around them by ``$assertoff``, as tb/README.rst states).
   * - H4
     - The flow read +10.1 ps of hold at FF where sign-off read +3.3 ps.
     - medium
     - Extraction with the cuts' resistance, and an ECO pass with FF
       alone, which sees sign-off's port reference register.
     - runs/route_05 (flow +10.0 ps, sign-off +9.4 ps).
   * - H5
     - Sign-off's ``clock_skew_ns`` of 126.5 ps was not traced.
     - medium
     - Traced to clk_scan in shift mode between the clk_aon and clk_core
       trees. The clock report gives the skew of each clock.
     - runs/clock_01.
   * - H6
     - Figures that rest on the typical-only SRAM view and the assumed
       SRAM power are not marked, and the README does not name the commit
       of its figures.
     - medium
     - Marked as estimates in the README and the plan, which name the
       commit.
     - README section Status.
   * - H7
     - Two mutants survive (a term of replay_ctrl's busy, and the reset of
       the framing slot registers).
     - low
     - The first is caught by a late beat 1 at idle. The second is
       equivalent under resets of three cycles or more, proved by
       scripts/prove_mutant.sh.
     - Bench run idle, ``make prove-mutant``.
   * - H8
     - The worst setup path at SS runs from ``tl_tx_data[44]`` on the
       north edge to the configuration registers near the clock root.
     - low
     - The configuration fields are taken from the tl_tx input register
       one cycle later (specification, section 5).
     - runs/route_06 (the class no longer appears among the worst
       paths).

4 Findings on acknowledgment coalescing
=======================================

The changed sections of the specification (4.1, 4.3, 4.4, 4.6, 5, 6.2,
6.4 and the interface) were reviewed in the same way as the plan, with
only the requirements and the changed text. The findings are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A request taken from ``tl_ack`` by the transaction layer but not
       yet sent when both resets fall is sent after the reset, so its
       answer can end the new wait.
     - medium
     - The transaction layer drops every flit taken from ``tl_ack`` and
       not yet sent when ``rst_core_n`` falls (interface, section 6).
     - The bench's transaction layer, which drops its waiting flits at
       each core reset, in runs resets and reset_start.
   * - C2
     - R leaves out the far transmit path, the far transaction layer and
       the local receive path, and the window bound counts N twice.
     - low
     - R is 292 cycles with all four crossings, and the bound is R + T.
     - Figures of section 4.6.
   * - C3
     - A 16-cycle core reset inside a 4-cycle aon reset clears the tags
       with no 2,048-cycle reset.
     - low
     - Any interval with both resets low must last 2,048 cycles.
     - Integration notes, section Resets.
   * - C4
     - With 3 outstanding and the limit lowered to 1, a sequenced beat 0
       in the cycle after the packet's beat 1 is stored, against the
       sentence that no codeword is stored beyond the limit.
     - low
     - The interface states the old limit for that one cycle.
     - Bench run config (``tl_tx_open`` switches exactly one cycle
       later).
   * - C5
     - The ACK timing is given against an internal verdict, and the
       table of section 4.6 has no row for other verdicts.
     - low
     - Port timing of the ACK in interface section 6, and a row for
       other verdicts.
     - Bench acknowledgment timing check.

5 Findings on release 1.0
=========================

The released specification, interface and RTL of release 1.0 were read
against the requirements for functional faults, with two directed
simulations and a sweep of the bench's seeds. The findings are listed in
the following table. Release 1.1 fixes them by an ECO on the routed
database of release 1.0 (README, section Release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - After a core reset the retry timer expires in cycle x while the
       block waits with tag 0 out. An answer with tag 0 whose verdict
       falls in x + 1 ends the wait, and the repeat raised in the same
       cycle advances the tag, so a request with tag 1 leaves
       ``tl_ack`` in x + 3 as ``tl_tx_open`` rises. A sequenced beat 0
       offered in x + 3 leaves ahead of it, the request resets the far
       end's expected number, and the far end delivers flit 0 twice.
     - high
     - An answer whose verdict falls in the repeat cycle answers the
       superseded request and is ignored (specification, section 4.4;
       interface, sections 6 and 9). In seq_check, ``end_wait`` is
       gated by ``init_retry``.
     - Bench run init, answers at offsets -1, 0, +1 and +2 of the
       expiry, and a check in every run that no request leaves
       ``tl_ack`` once ``tl_tx_open`` has risen. Pipeline model case
       F18 and its trace.
   * - E2
     - The coalescing delay raises an ACK in cycle t and a bad CRC
       raises a NAK in t + 1. The ACK, chosen in t + 1 while only it was
       pending, is on ``tl_ack`` in t + 2 with the NAK pending, and the
       assertion "ACK sent while a NAK was due" stops the simulator on
       legal traffic (errors seeds 2, 5 and 17, dual_replay seeds 2, 5,
       7 and 18).
     - low
     - The assertion checks what was pending in the cycle that chose
       the ACK. No logic change.
     - Bench runs errors and dual_replay with those seeds.
   * - E3
     - Every run of the sign-off bench ran seed 1 alone, which hid E2.
     - medium
     - Several seeds of every run that draws faults or timing at random
       (testbench README, section 3.1).
     - The sign-off bench, whose list holds every seed.
   * - E4
     - In dual_replay seed 37, a replay started by a timeout of 60 was
       judged against the timeout of 4,000 that a configuration packet
       wrote just after the expiry ("replay from 632 without a NAK or
       timeout").
     - low
     - The bench judges a replay against the timeouts in force while its
       count ran, and a timeout lowered below the count ends it at once.
     - dual_replay seed 37.

6 Findings on the change of release 1.1
=======================================

The changed sections of the specification (4.3, 4.4 and 7.3, interface
sections 6 and 9), the RTL patch and the netlist patch with its scripts
were reviewed in the same way, by a reviewer who had no part in the
change, working concrete cases against the requirements. The findings
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The cone copy reused a routed net wherever the old netlist had a
       gate of the same name and function above it. Repair in release
       1.0 had rebuffered nets with inverters and kept gate names on new
       functions, so four cone inputs read the complement: with request
       tag 0x007 and a matching answer the wait did not end, and tag
       0x001 with answer tag 0x007 ended it.
     - high
     - The copy reuses no gate, only registers, macros and ports.
     - Sign-off equiv on the ECO layout, which had failed with 14
       registers and passes (runs/eco_01).
   * - V2
     - Repair of the patch ran on placement estimates over the whole
       block and added 67 cells on port, scan-in and gate-enable nets
       outside the patch.
     - medium
     - Every cell and net of the start is held during repair, and every
       start cell is locked during legalization.
     - Sign-off frozen check: 0 cells moved or resized, 5 repair cells.
   * - V3
     - Buffers of the BUFx4f family were not seen as buffers, so a cone
       that reads an input port would have been wired ahead of its port
       buffer.
     - low
     - The cell family pattern takes the suffix f.
     - No cone of this ECO reads a port.
   * - V4
     - The list of changed end points comes from an inconclusive
       equivalence run, which could leave out a point that it cannot
       decide.
     - low
     - The list is refused when any point is undecided. Completeness
       rests on sign-off's equiv of the routed layout.
     - Sign-off equiv. README and runs/eco_01 state it.
   * - V5
     - Plan 7.3 gave 57 um to the farthest group where the layout had
       59.2 um, the west group lay 45 um from the sideband, and the
       spread setting did not describe the placed groups.
     - low
     - Band columns at 17, 50 and 83%, the west group on the sideband's
       cells by query, 52 um measured on the layout.
     - runs/eco_01 (51.7 um, group extents).
   * - V6
     - Spare flip-flops without scan could not be put on a chain by a
       metal-only change.
     - low
     - The spare flip-flops are scan flops with D, SI, SE and clock tied
       low.
     - Plan 7.3 and integration notes, section 9.3.

The reviewer also noted, without a failing case here, that a constant
input of a copied cone had no tie (one is now added per constant), and
that the revised assertion only restates the priority of the ACK select.
The cycle table of section 4.4 was simulated on seq_check and
replay_ctrl with a retry timeout of 20 and agreed with the RTL, and no
other way was found for a request to leave ``tl_ack`` after
``tl_tx_open`` rose.

7 Findings on release 1.1
=========================

The handling of acknowledgment flits in release 1.1 was measured against a
transaction layer that takes ``tl_ack`` late, with a directed simulation of
replay_ctrl, replay_store and tx_mux at a lag of 0 to 3 cycles, the whole
bench with a lag of 1, and pipeline models whose transaction layer lags by
one cycle. No flit was lost or sent twice, and no livelock was found. The
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - At a lag of 1, a NAK in cycle 40 and ``tl_ack_valid`` in 41 drop
       ``tl_tx_ready`` and start a replay of codewords 0 to 2 in 42, and
       the flit leaves only in 58. A timeout in the cycle of
       ``tl_ack_valid`` does the same, and so does a lag of 0 when
       ``tl_ack_valid`` falls in the cycle of a beat 1. The flit waits
       behind one replay.
     - low
     - replay_ctrl counts the flits raised on ``tl_ack`` whose beat 0
       has not moved, starts no replay while the count is not 0, and
       does not lower ``tl_tx_ready`` for one in the cycle of
       ``tl_ack_valid`` (interface, section 4.1). A lag
       of 0 to 3 cycles is supported, and the worst-case wait behind a
       replay is given in interface, section 6.
     - Directed lag bench tb/lag (lags 0 to 3). Pipeline model check
       "replay before a waiting flit" at lags 0 and 1, and the trace
       pipeline_lag_before_flit.
   * - T2
     - At a lag of 1, a sequenced beat 0 offered in the cycle of
       ``tl_ack_valid`` leaves ahead of the flit, against the rule that
       every pending flit goes before the next sequenced codeword. No
       bench check orders a flit from ``tl_ack`` against the next
       sequenced codeword on ``pcs_tx``.
     - low
     - A flit waits from the cycle after its ``tl_ack_valid``, so that
       beat 0 may leave first (interface, sections 4.1 and 6). No logic
       change.
     - Directed lag bench tb/lag (lags 0 to 3). Pipeline model check
       "sequenced codeword ahead of a waiting flit" at lag 1, with its
       cover of a sequenced beat 0 in the cycle of ``tl_ack``.
   * - T3
     - The post-replay hold lets a waiting flit out between two replays
       only for a lag of up to 2 cycles. At 3 the hold ends on the idle
       cycle before the flit is offered, and replay 2 starts while it
       waits.
     - low
     - As T1. The count keeps replay 2 back until the flit's beat 0 has
       moved or an idle cycle from the third cycle after
       ``tl_ack_valid`` on shows that none waits.
     - Directed lag bench tb/lag (lags 0 to 3). Pipeline model check
       "replay before a waiting flit".
   * - U1
     - The unit testbench of seq_check expects one ACK for every
       in-order flit and fails since acknowledgment coalescing.
     - low
     - The testbench checks the coalesced ACKs by value and cycle (13
       ACKs, an ACK raised in cycle r leaves in r + 2 or later only
       behind higher kinds). It fails on copies of seq_check with a
       count of 15 or a delay of 65.
     - make unit-benches, run by make test in CI.

8 Findings on the change of release 1.2
=======================================

The changed specification sections (the delay line in section 3.2, the
unit clock gates in section 6.5, the power budget in section 8.3, and
the flits from ``tl_ack`` in section 4.3 and interface sections 4.1, 6
and 9) and the changed RTL were read against the requirements by a
reviewer with no part in the change. It worked back-to-back codewords,
one beat every other cycle, gaps of 1 to 9 cycles, resets of clk_core's
domain in each cycle of a codeword and with entries written, scan shift
through the new gates, the idle run, and the flit count at lags 0 to 3.
A decoder of release 1.2 was simulated against that of release 1.1 for
60,000 cycles (13,169 codewords, random gaps and resets of 1 to 20
cycles) with no difference in valid, first, data, header, CRC residue
or verdict, so the line is read at the right entry and the latency is
unchanged. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - With 29 clock gates in the netlist, the clock-tree stage stopped
       on its count of three gates, and would have placed every unit
       gate beside the clk_core pin, so release 1.2 could not be laid
       out.
     - high
     - The clock-tree stage and the route session pick the three
       regional gates by their top-level names, and leave the unit
       gates to placement and the tree builder. The clock report and
       the gated-share check trace a register through its unit gate to
       the regional gate above it.
     - runs/route_07 (layouts B and C), the clean-checkout sign-off of
       release 1.2, and the bad cases gated_unit and clock_unit of
       make checks-bad.
   * - W2
     - A far-end replay makes the block answer each duplicate at once,
       so ``tl_ack_valid`` comes every 2 to 4 cycles. Each one kept a
       due replay back and raised ``tl_tx_ready`` again, so the replay
       of a NAK in cycle 40 started only in cycle 632, after a stream of
       600 cycles, at every lag. The outcome table said that
       ``tl_tx_ready`` stays high.
     - medium
     - A due replay starts in the first cycle in which ``tl_tx_ready``
       is low outside a transfer and no flit is counted, and flits hold
       it back for at most 15 cycles. The first part alone still let a
       stream of one flit every ``L + 1`` cycles or closer hold the
       replay for the whole stream (about 400 cycles in the lag bench at
       lag 1 and spacing 2, and at lags 2 and 3 with spacings up to
       ``L + 1``), because ``tl_tx_ready`` then never fell. A flit raised
       in the start cycle, or counted when the 15 cycles end, waits
       behind the replay, within the bound of interface section 6.
       Interface sections 4.1 and 9 state it.
     - Directed lag bench, duplicate-stream cases at spacings of 2 to 5
       cycles and lags 0 to 3.
   * - W3
     - At a lag of 3, a reserved-kind beat 0 that moved in the cycle
       after ``tl_ack_valid`` cleared the flit count, and the replay of
       a NAK started ahead of the flit (flit raised in cycle 50, replay
       in 53, flit moved in 65).
     - low
     - Only a sequenced or configuration beat 0 clears the count. A
       reserved beat 0 leaves it unchanged (interface section 4.1).
     - Directed lag bench, reserved-kind case at lags 0 to 3.
   * - W4
     - The one-hot slot register of the delay line never recovered
       from a state with no bit or several bits set, as scan shift can
       leave it when no reset follows. With ``000010001`` forced and no
       reset, 7,972 of about 12,800 later beats differed from release
       1.1. Release 1.1's shift register flushed itself in 9 cycles.
     - low
     - Slot 0 is entered only when no lower slot is set, so the ring
       returns to one slot within nine cycles, and an assertion checks
       that one slot is set. The integration notes (section 7) state
       that both resets follow scan shift.
     - Unit testbench delay_line_tb (make unit-benches): recovery
       from six forced slot values without a reset, within 1 to 8
       cycles; it fails on a copy with the plain rotation. Assertion
       slot_one_hot in every run of the sign-off bench.
   * - W5
     - Plan section 6.5 said every unit-gate enable comes from
       registers of its unit, while the pcs_tx data gate depends on
       ``pcs_tx_ready`` at its pin and others on registers of other
       units. The integration notes and the constraints still named
       only the regional gates as opened by ``scan_en``.
     - low
     - The texts name every source of the enables and every gate that
       ``scan_en`` opens.
     - Gate-enable slack of every gate in the clock report.

9 Mutant survivors of release 1.2
=================================

The sign-off's mutant run on the layout of release 1.2 (run signoff_06)
caught 28 of 30 mutants in all and 18 of 20 control mutants, within its
limits, and named four survivors, which are listed in the following
table. The sign-off bench is locked for release 1.2, so the better tests
stand outside it, in the lag bench of section 8 of the testbench notes
(``make lag-bench``, run in CI). Each copy was simulated with the lag
bench alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Survivor
     - Severity
     - Outcome
     - Covered by
   * - M15
     - rtl/rx_input.sv: the reset of the framing flag ``last_beat``
       taken away.
     - low
     - Equivalent under the specified reset of three cycles or more,
       as in releases 1.0 and 1.1 (H7).
     - ``make prove-mutant``, which passes, and fails on a one-cycle
       reset.
   * - M26
     - rtl/replay_ctrl.sv: the flit count stops at 1
       (``flit_base != 2'd1`` in place of ``!= 2'd3``), so a second
       flit raised before the first one's beat 0 moves is not counted.
     - low
     - Killed: the five pair cases of lag 3 from -4 to +0 fail (10
       failed checks); the second flit leaves behind the replay.
     - Lag bench, pair cases (added for this survivor).
   * - M94
     - rtl/replay_ctrl.sv: the count cleared in every cycle (the
       select of ``flit_base`` stuck at 1).
     - low
     - Killed: 95 failed checks in 44 cases, reserved cases at every
       lag, pair and stream cases at lags 2 and 3, and NAK, timeout,
       beat and hold cases at lag 3.
     - Lag bench.
   * - M109
     - rtl/replay_ctrl.sv: the hold counter ``held_q`` cleared in every
       cycle, so flits hold a due replay back without the 15-cycle
       bound.
     - low
     - Killed: six stream cases whose bound the hold sets fail, the
       replay beginning 401 to 403 cycles late.
     - Lag bench, stream cases.

10 Findings on the bench of release 1.2
=======================================

The sign-off bench of release 1.2 was run at clk_core periods from 0.80
to 0.941 ns and, with its fixed clk_aon offset replaced, at twelve
phases of clk_aon (runs/bench_02). The replay_ctrl unit bench was given
a transaction layer that takes ``tl_ack``. The findings are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The idle run fails at 0.90, 0.88, 0.833 and 0.82 ns with
       ``pm_idle high only 0 cycles after activity``. At 0.833 ns the
       bench sees ``pm_wake_req`` high in cycle 4996 and counts it as
       activity. The wake reaches gate control in cycle 5005, the core
       leaves the idle state in 5006, and ``pm_idle`` falls at the
       clk_aon edge of 4196.7 ns, within 3 clk_aon cycles of it. The
       bench's limit of 41 cycles from the activity ended with cycle
       5037, and it read ``pm_idle`` high in 5038. The limit left out
       the crossing of the wake into clk_core, so the outcome depended
       on the phase of clk_aon. At 0.84 ns it failed at five of twelve
       phases, at 0.941 ns at none.
     - medium
     - Interface section 8 gives every sideband bound with its
       reference event, including the bound from the clk_aon edge that
       samples ``pm_wake_req`` to ``pm_idle`` low. The bench checks each
       bound from its own event, and takes the clk_aon phase of each
       run from ``+aon_phase_ns``. Beats on ``pcs_rx_valid`` without
       ``pcs_rx_early`` no longer count as activity, because they open
       no closed gate (specification, section 6.2). The RTL is
       unchanged.
     - Runs idle and resets at phases 1.7, 0.3, 4.6 and 8.2 ns in the
       sign-off list; runs/bench_02 (every period and phase passes).
   * - B2
     - Interface section 4.1 said that the 15-cycle hold of a due
       replay matters only for a stream of flits. A single flit that
       cannot move because ``pcs_tx_ready`` holds the transmit buffers
       full for 25 cycles also reaches the bound, and the replay then
       starts with the flit behind it (first read in d + 16).
     - low
     - Interface sections 4.1 and 6 name both ways to the bound. The
       RTL follows the stated 15-cycle rule and is unchanged.
     - replay_ctrl unit bench, stall cases.
   * - B3
     - Mutants 26, 94 and 109 of replay_ctrl (section 9) survived the
       sign-off's mutant run, because the cases that kill them ran only
       in a separate lag bench.
     - low
     - The lag cases run inside the sign-off bench (run lag), with the
       stream cases at every phase of their spacing against the retry
       timer, and the stream and pair cases also with ``pcs_tx_ready``
       stalls. The replay_ctrl unit bench drives ``tl_ack_valid``.
     - Run lag in the sign-off list, where M26 fails 54 cases (132
       checks), M94 79 cases (165) and M109 44 cases (44), and the
       sign-off's mutant run, where only M15 survives. The replay_ctrl
       unit bench fails all three (203, 294 and 44 checks).

The changed bench, its run lines and interface section 8 were then read
against the interface by a reviewer with no part in the change. It
compared every changed check and run line with release 1.2, worked the
wake case through by hand at 0.941 and 0.833 ns and two clk_aon phases,
checked that the phase of a later run of a list equals the phase of a run
alone, and built copies of the RTL that break or just meet the interface.
Its findings, all fixed in the bench of commit 5cd0069, are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a short clk_core reset the bench cleared its watch of the
       pm outputs at the read of an edge at which both were low, before
       it judged that edge's time. An output that fell at the first edge
       after 4 clk_aon cycles passed. A copy of gate_ctrl whose
       ``wake_held`` is delayed by 18 clk_core cycles kept
       ``pm_wake_ack`` high at the edge 38.1 ns after the fall in the
       resets run (0.941 ns, phase 1.7 ns) and passed, where the bench
       of release 1.2 would have failed.
     - high
     - Each output is followed on its own, and the bench fails at the
       read of the last edge within 4 clk_aon cycles of the fall when an
       output has not been low at any edge since the fall.
     - The delayed copy now fails the resets run (``did not fall within
       4 clk_aon cycles of a clk_core reset``).
   * - R2
     - The check of ``pm_idle`` against the core's idle state took the
       block's own latency of two clk_aon cycles as the bound, at a
       single point in time. A copy of pm_sideband whose ``pm_idle`` is
       the second flop of its synchronizer meets the interface and
       failed the idle run. The same held for the read after a clk_aon
       reset in the resets run.
     - medium
     - ``pm_idle`` must show a state that the core held from two
       clk_aon cycles before an edge up to it, since a register value
       holds one cycle and must change within 3. After a clk_aon reset
       the check starts 3 cycles after the domain leaves reset, which
       interface section 8 now states.
     - The faster copy passes idle and resets at six phases and both
       periods. A copy with one more register on ``pm_idle`` fails.
   * - R3
     - The testbench notes still said that the interface gives the
       15-cycle hold only for a stream of flits.
     - low
     - Text corrected.
     - None needed.
   * - R4
     - The replacement of the ``FIGURE`` lines in a later run of a list
       prints the idle start and end times from the start of the
       simulation, not of the run (15883.6 ns in place of 645.1 ns).
     - low
     - Not fixed. The sign-off figures come from the first run of a
       line, which is unaffected.
     - Open.
   * - R5
     - The build command in the testbench notes stopped on 213 width
       warnings, which the sign-off's build does not stop on.
     - low
     - The command has ``-Wno-fatal``.
     - None needed.

11 Findings on the speed grades of release 1.3
==============================================

Release 1.3 signs off one layout at clk_core periods of 0.941 and 0.833
ns. The RTL is that of release 1.2.1. The change is in the constraints,
which take the period and the edge budgets from the grade, in the flow
settings, which time the layout at the faster grade, in the sign-off
configuration of that grade and the checks and views of both, and in
interface section 8. A reviewer with no part in the change read it
against the specification and the interface. It confirmed that rtl/ is
unchanged, evaluated func.sdc at both grades with every SDC command
logged, read the hand-off constraints, diffed and validated both
configurations, and worked the new bound of section 8 through the reset
synchronizer and the pm output registers for a fall of ``rst_aon_n``
before, at and after a clk_aon edge.

The reviewer found the following. The fixes are in commits 91c8c0a and
fad1bb6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The clock reports had become file targets, and the clock report
       writes its report before it exits with 1 on a miss. A second
       make after a failed report found it newer than its inputs, ran
       no check, and the hand-off copied the failed report with exit 0.
       A failed run of the hand-off constraint generator left an empty
       file that the next make took as up to date.
     - high
     - The clock reports run at every call again, and the hand-off
       copies them from the same make. The Makefile deletes the target
       of a failed recipe, and the hand-off constraints depend on their
       generator.
     - Three calls of ``make clock-report`` on a layout that does not
       exist each ran the report and failed.
   * - G2
     - The trace comparison took the candidate's RTL from the commit,
       while the layout is built from the working tree, so an
       uncommitted RTL edit was never compared.
     - low
     - The candidate is the working tree's rtl/.
     - ``make -n trace-compare`` copies rtl/.
   * - G3
     - The four-state lag run and the four-state bench ran at 0.941 ns
       only.
     - low
     - ``make lag-bench`` runs the lag cases at both periods, and the
       four-state bench takes a period.
     - The CI step lag_bench, 304 cases at each period.
   * - G4
     - The README and the integration notes described one grade, gave
       only the budgets of 330 and 470 ps and the 1.93 us reset of both
       domains at 0.941 ns, and listed no view of the 1.2 GHz grade.
     - low
     - README, integration notes sections 3, 4, 8 and 11, and the
       specification, section 6.1.
     - None needed.

The reviewer also found the following correct. At the 1.0625 GHz grade
the constraints give exactly the commands of release 1.2.1. At the 1.2
GHz grade only the clk_core period (833 ps), the pcs and tl budgets (292
and 416 ps) and the reset and crossing bounds (833 ps) differ. No
exception was added, widened or made a blanket. Reading the constraints
fails when the grade is unset or misspelled. The shift mode's reset
bound of 833 ps holds for both grades and only tightens that of release
1.2.1. The two configurations differ only in their limits, design file,
grade and cell power goal. The new bound of section 8 is exact in its
first part and about one clk_aon cycle loose in its bound of 4 cycles,
which the specified reset length of 4 cycles covers. The locked bench
drives ``rst_aon_n`` at falling clk_aon edges only, so the cases of a
fall next to a rising edge were worked by hand and not simulated.

12 Findings on the replay end of release 1.3.1
==============================================

Release 1.3.1 changes replay_ctrl so that a replay ends, for NAKs, the
retry timer and the post-replay hold, in the cycle e in which the PCS
takes its last beat, while ``tl_tx_ready`` keeps its rise in e + 4. A
reviewer with no part in the change read it against the specification
and the interface. It ran the unit testbenches, the sign-off bench with
a port trace of every run line against release 1.3, and a probe
testbench of its own that connects replay_ctrl, replay_store, tx_mux,
gate_ctrl and link_config as the top level does and finds e from its own
copy of the transmit queue. The probe ran 127 directed cases and 200
random runs of 6,000 cycles with no error, and 413 directed and 5,428
random errors on the replay_ctrl of release 1.3.

The reviewer found the following.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The README and the integration notes still said that every
       output is the same in every cycle as in release 1.2.1. Three of
       the twelve bench runs (errors, replay and dual_replay) differ
       from release 1.3, each first at a retry-timer expiry two cycles
       earlier after a replay.
     - low
     - README section 1 and integration notes section 12 give the
       cycles in which the ports differ.
     - The trace comparison against release 1.3 (runs/signoff_10).

The reviewer also found the following correct. tl_tx_ready is low from
e to e + 3 and high in e + 4, also with ``pcs_tx_ready`` stalls of 1 to
5 cycles on the last beats and with new beats still in the transmit
buffers when the replay starts. A NAK in e - 1 or e starts no second
replay, a NAK from e + 1 to e + 4 is held and its replay starts in
e + 6, and a NAK of ``next`` in e + 1 retires every entry with no
replay. A held replay whose entries an ACK retires before the hold ends
is dropped, with ``tl_tx_ready`` low for two cycles, as interface
section 4 states. A timeout after a replay lowers ``tl_tx_ready`` in
e + rt + 2 for a retry timeout of 5 or more, and a shorter one falls in
the hold and is held. Flits of ``tl_ack`` at lags 0 to 3 raised from
e - 2 to e + 5 all leave ahead of the held replay, a configuration,
control or sequenced transfer in the hold ends it, a replay of the full
window ends in s + 516, and the gates stay open while a held request is
pending. No rule that the specification ties to the end of a replay
still uses the later fall of ``replaying_q``, which gates only
``tl_tx_ready``, a wanted replay, busy and one assertion, where the
hold covers the difference. The reviewer did not run synthesis, layout,
the four-state simulator or the Murphi models, and placed no reset of
clk_core's domain between e + 1 and e + 4.

13 Findings on the dropped replay of release 1.3.2
==================================================

Release 1.3.2 changes replay_ctrl so that a replay request covers the
entries outstanding when its NAK or retry timeout acts
(``request_last_q``), and is dropped once acknowledgments retire all of
them before the replay begins, whatever is stored meanwhile. A reviewer
with no part in the change read it against the specification and the
interface, ran the unit testbenches, and built a probe testbench of its
own that connects replay_ctrl, replay_store and tx_mux as the top level
does and drives the acknowledgments, ``tl_ack_valid`` and the
configuration into replay_ctrl directly. Its checker predicts
``tl_tx_ready``, the window pointers and every beat on ``pcs_tx`` from
the documents. The probe ran 48 directed cases and 412 random runs with
no error on the new RTL, and failed 20 cases and 389 runs on the
replay_ctrl of release 1.3.1.

The reviewer found the following.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A retry timeout in the cycle in which beat 0 of codeword 2 moves,
       with 0 and 1 outstanding, then ACK 1 in the next cycle. The block
       drops the replay and does not resend 2, but only an ACK or NAK
       was said to act before a store in its cycle.
     - low
     - Specification section 4.3 and interface section 9 state that a
       NAK or timeout acts before a store in its cycle, and that the
       codeword stored then is not covered.
     - Unit bench, group "replay drop", cases ``store timeout ack k+1
       e+5`` and ``e+6`` and their controls with ACK k.
   * - D2
     - A replay dropped in its due cycle t lowers ``tl_tx_ready`` in
       t + 1, so a flit of lag 0 raised in t + 1 is on ``pcs_tx`` in
       c + 3, not c + L + 2 as interface section 6 gave without a
       replay (c + 4 with release 1.3.1's two low cycles).
     - low
     - Interface section 6 states the one cycle.
     - Unit bench, group "replay drop", cases ``due nak ack k+1 t+0
       flit L0`` and ``L1`` and the same with a timeout.
   * - D3
     - Design review section 12 says that a held replay dropped by an
       ACK keeps ``tl_tx_ready`` low for two cycles. The new block does
       not lower it for a replay dropped while held, and lowers it for
       one cycle for one dropped in its due cycle.
     - low
     - This section replaces that sentence of section 12, which
       describes release 1.3.1.
     - Unit bench, group "replay drop", due and held cases.
   * - D4
     - When the review began, the committed interface section 4 still
       gave two cycles for a dropped replay and section 9 "if entries
       remain", against which the new RTL fails.
     - low
     - The documents are committed with the release, and integration
       notes section 13 gives the change at the ports.
     - None needed.
   * - D5
     - The guard ``count != '0`` on ``replay_start`` can no longer be
       false, since a pending request always has a covered entry
       outstanding. It is not a fault.
     - low
     - None in this layout, which is built from the reviewed RTL.
     - Unit bench check that no replay starts with an empty window.

The reviewer also found the following correct. ``request_last_q`` is
taken before a store in the same cycle, and a later NAK renews it, in
the hold and while flits hold the replay back. The request is dropped
exactly when an ACK retires up to ``request_last_q`` or beyond, or a
NAK passes it, and a partial ACK leaves the replay to start from the
oldest entry still outstanding. An ACK or NAK in the start cycle leaves
the replay whole and starts no second one. After a drop the timer
restarts at the acknowledgment, and the next timeout replay starts
exactly rt + 2 cycles after it. The flit count, the 15-cycle bound and
sequence numbers that wrap behave as documented, and 2N + 9 (521 cycles
for 256 codewords), the replay spacing of 12 cycles and c + L + 2 for
lags 0 to 3 without a replay are those of release 1.3.1. The reviewer
did not run the top level with seq_check, the gates, initialization or
configuration packets, resets in mid-traffic, lags beyond 3, the
522-cycle figure, c + 5 and c + 2, synthesis, layout, the four-state
simulator or the Murphi models.
