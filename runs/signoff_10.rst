..
   ------------------------------------------------------------------
   signoff_10.rst    release 1.3.1, whole clean make signoff
   ------------------------------------------------------------------

================================================
Sign-off run 10: release 1.3.1 at both grades
================================================

1 Cause and fix
===============

In release 1.3, replay_ctrl took the end of a replay from ``pending_q``,
which learns of the PCS's take of the last beat through tx_mux's
registered ``taken`` and then its own register. ``replaying_q`` stayed
high for two cycles after the cycle e of that take. A NAK acting in
e + 1 or e + 2 was ignored and held nowhere, so the link recovered only
by the retry timer (2,048 cycles at the reset value), and the timer was
held at zero until e + 3, so a timeout replay lowered ``tl_tx_ready``
in e + rt + 4 against a + rt + 2 after an ACK in cycle a.

Commit 6f8915e reads the end from this cycle's ``taken``
(``replay_end``, seen in e + 1), which sets the post-replay hold, and
gates NAK requests and the retry timer with ``replay_active``, low from
e + 1. ``replaying_q`` still falls in e + 3 and keeps ``tl_tx_ready``
low until e + 4. A first version (2548bd1) also raised ``tl_tx_ready``
in e + 2, which let replays follow each other two cycles more closely
than interface section 6 bounds, so it was not built. No stage, port
cycle or timing exception moved, and the decode latency stays at 12
cycles.

The replay-control unit bench gained nine cases around e. Against the
replay_ctrl of release 1.3 it fails four (``pair nak e+1``, ``pair nak
e+2``, ``triple rt171``, ``triple rt40``):

::

    replay end pair nak e+1: NAK in 108286 (e + 1) not replayed by 108475
    replay end triple rt171: tl_tx_ready falls for the timeout replay in
    109221 (e + rt + 4), expected 109219 (e + rt + 2)

and it passes on commit 6f8915e (``replay end: 9 cases, 0 failed``).

2 Run
=====

Commit 6f8915e was cloned into a new folder with an empty build folder,
and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt the layout
of release 1.0 for the frozen check and the layout of release 1.3.1 from
the sources, ran the whole sign-off of both grades side by side under
``taskset`` on cores 0 to 6 and 7 to 14, and then the project's checks
at both clocks and the hand-off views with four jobs and the model
checks. The trace comparison is no longer part of the command, because
the ports now differ from release 1.3 after a replay (section 4). The
sign-off command was version 1.6d. The commits after 6f8915e change
only the unit bench, documents, records and the kept files of the
release 1.1 ECO, which the build does not read.

::

    SIGNOFF PASS toliman_fec: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS toliman_fec_1200mhz: 29 passed; not applicable:
    antenna, rebuilt, levels, faults, record

``make signoff`` exited with 0 after 86 minutes. Its parts took the
times in the following table, from the dates of their outputs. Memory
was not sampled in this run.

====================================================  ==========
Part                                                  Minutes
====================================================  ==========
layout of release 1.0 (``make base``)                 6.9
synthesis and layout of release 1.3.1 to GDS          7.8
sign-off of the 1.0625 GHz grade, side by side        45.9
sign-off of the 1.2 GHz grade, side by side           50.0
own checks and hand-off, 4 jobs                       21.4
model checks of both grades                           0.3
====================================================  ==========

Both runs wrote their 19 figures to runs/signoff.csv. signoff/pending
holds no item.

3 Excerpts
==========

The sign-off run of the 1.0625 GHz grade:

::

    PASS  frozen       4 of 4 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 148 of 46086 compare points rest on 20000 random cycles
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 15 (all): rtl/rx_input.sv:50: ...
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... power_mw=122.69 period_ns=0.941 setup_slack_ns=0.075696
             hold_slack_ns=0.009699 cell_power_mw=33.535

The sign-off run of the 1.2 GHz grade:

::

    PASS  rtl          7 of 7 items passed, 859 s
            note: not a full proof: 148 of 46086 compare points rest on 20000 random cycles
    PASS  slack        36 of 36 items passed, 689 s
    PASS  mutants      2 of 2 items passed, 2424 s
    figures: ... power_mw=130.64 period_ns=0.833 setup_slack_ns=0.021696
             hold_slack_ns=0.009699 cell_power_mw=37.873

The project's checks and the hand-off views, in the same command:

::

    PASS gated_share_layout_pct 99.51 (at least 90, 14376 of 14447 registers)
    PASS slvt_share_pct 5.54 (at most 35, 3917 of 70764 cells)
    PASS insertion_clk_core_ss_ps 303.9 (at most 350)
    PASS skew_clk_core_ss_ps 25.3 (at most 80, over 14447 registers)
    PASS idle_ratio_pct 5.82 (at most 15)
    PASS idle_ratio_pct 5.78 (at most 15)
    FIGURE enable_slack_worst_ss_ps 227.1
    FIGURE enable_slack_worst_ss_ps 157.1
    PASS reset_x_synth_1200mhz: every control output known after each reset
    PASS scan_shift: 32 chains shift the pattern with their inversions
    PASS rx_input reset mutant equivalent with resets of three cycles or more
    PASS abstract 2686 signal pins on their edges, supplies on M8 and M9, M1 to M7 blocked
    PASS func_ss every port within its flat slack

Of each pair of idle-ratio and enable-slack lines the first is the
1.0625 GHz grade's and the second the 1.2 GHz grade's. No line of the
command's output began with FAIL.

4 Ports against release 1.3
===========================

``make trace-compare`` ran the sign-off bench's twelve run lines with
the RTL of release 1.3 (14a56d4) and of commit 6f8915e at 0.941 and
0.833 ns, and recorded every port in every cycle. Nine runs are
identical at both periods. The runs errors, replay and dual_replay
differ, each first at a timeout replay that starts earlier after a
replay, as the mend intends:

::

    FAIL run_3: first difference at 6721000 ps in tl_tx_ready,open,tl_ack_valid
    FAIL run_4: first difference at 2793000 ps in tl_tx_ready,open,tl_ack_valid
    FAIL run_11: first difference at 1394000 ps in tl_tx_ready,open,tl_ack_valid

In run_3 (errors) the replay from 936 leaves ``pcs_tx`` in cycle 7148
against 7150, in run_11 (dual_replay) from 55 in cycle 1488 against
1490, and in run_4 (replay) from 186 in cycle 2974 against 2978, where
the earlier expiry also meets an earlier idle slot of the transaction
layer. The bench passes on both sources.

5 Figures
=========

The figures of both grades are given in the following table beside
those of release 1.3 (run signoff_09). Power and IR drop rest on the
SRAM's assumed 6 mW and typical view, and setup on its typical-only
timing view, so they are estimates.

=================================  ==============  ==============  ==============  ==============
Item                               1.3, 1.0625     1.3.1, 1.0625   1.3, 1.2 GHz    1.3.1, 1.2 GHz
                                   GHz             GHz
=================================  ==============  ==============  ==============  ==============
setup, func SS                     +88.4 ps        +75.7 ps        +34.4 ps        +21.7 ps
worst setup path                   tl_tx_first to  tl_tx_kind[0]   tl_tx_first to  tl_tx_kind[0]
                                   pending_q[0]    to load_q       pending_q[0]    to load_q
hold, func SS / TT / FF            +32.1 / +20.4   +31.8 / +19.9   +32.1 / +20.4   +31.8 / +19.9
                                   / +10.7 ps      / +9.7 ps       / +10.7 ps      / +9.7 ps
clk_core port skew, SS             12.6 ps         11.6 ps         12.6 ps         11.6 ps
insertion, SS / FF                 307.3 / 194.8   303.9 / 193.3   307.3 / 194.8   303.9 / 193.3
skew, SS / FF                      26.1 / 30.7     25.3 / 27.8     26.1 / 30.7     25.3 / 27.8
gate-enable slack, worst SS        259.5 ps        227.1 ps        151.5 ps        157.1 ps
idle ratio                         6.01 %          5.82 %          5.96 %          5.78 %
power at the workload              122.8 mW        122.7 mW        130.8 mW        130.6 mW
standard-cell power                33.67 mW        33.54 mW        38.02 mW        37.87 mW
of it sequential, combinational,   12.86, 16.49,   12.80, 16.35,   14.52, 18.62,   14.46, 18.47,
clock tree                         4.32 mW         4.38 mW         4.88 mW         4.94 mW
static IR drop, VDD / VSS          1.54 / 1.91 %   1.61 / 1.60 %   1.72 / 2.13 %   1.80 / 1.78 %
SLVT cells                         6.85 %          5.54 %          6.85 %          5.54 %
mutants caught, all and control    29/30, 20/20    29/30, 20/20    29/30, 20/20    29/30, 20/20
rtl check, points on random        158             148             158             148
cycles
synthesized cells                  49,089          49,205          49,089          49,205
standard-cell area                 10,776 um2      10,871 um2      10,776 um2      10,871 um2
=================================  ==============  ==============  ==============  ==============

The decode throughput (528.1 and 596.6 Mcw/s), the decode latency (12
cycles) and the data share (94.1 %) are those of release 1.3.

The new netlist, 116 cells larger, was placed afresh, and the layout
figures moved with the placement. The worst setup path at SS is now
``tl_tx_kind[0]`` from its north pin into ``u_config.load_q``, 12.7 ps
closer to its limit than the worst path of release 1.3 at both grades.
Its input arrives with the 416 or 470 ps north budget against a capture
clock of 251 ps, and hold repair put two delay cells (hold17809 and
hold18246, 131 ps together) on it for the fast corner's hold, so the
path carries both limits. The flow's own final report read +18.2 ps at
0.833 ns. Hold at FF lost 1.0 ps, the VDD drop rose by 0.07 and 0.08
points at one buffer (_05364_, at 184.0, 146.1 um), and the VSS drop
fell by 0.31 and 0.35 points. Power, insertion delay, skew, port skew,
idle ratio and the SLVT share improved. Every figure meets its limit.

A report of the worst path into each end point at 0.833 ns, func SS, on
the signed-off layout and parasitics (OpenSTA, 400 end points) puts the
first end point of replay_ctrl at ``oldest_q[0]`` with +58.9 ps, from
``received_ack_seq`` through the range compare of the acknowledgment
(+134.3 ps in release 1.3). ``hold_q`` has +84.4 ps, ``request_q``
+87.2 ps and the retry timer +98.4 ps or more (+120.9 ps in release
1.3), and their worst paths run through the acknowledgment and
retry-timeout compares, not through ``replay_end``.
