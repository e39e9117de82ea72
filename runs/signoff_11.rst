..
   ------------------------------------------------------------------
   signoff_11.rst    release 1.3.2, whole clean make signoff
   ------------------------------------------------------------------

================================================
Sign-off run 11: release 1.3.2 at both grades
================================================

1 Cause and fix
===============

In release 1.3.1, replay_ctrl cleared its replay request (``request_q``)
only when the replay started. A request held by the post-replay hold or
by flits from ``tl_ack`` therefore outlived acknowledgments that retired
every entry it was raised for, and was judged only at its start. With
nothing stored by then it started with a count of 0, sent nothing and
kept ``tl_tx_ready`` low for two cycles. With a codeword stored in the
meantime it read the window from ``oldest`` to ``next`` and resent that
codeword, which no NAK had named: for a second NAK of k held in e + 1
and an ACK of k + 1 in e + 3, ``tl_tx_ready`` fell in e + 7 and k + 2
went out again from e + 12. The reference model judged the window at
the start in the same way.

Commit a6083fb keeps the last entry that a request covers
(``request_last_q``, next - 1 when the NAK or timeout acts, before a
store in that cycle) and clears ``request_q`` once an ACK retires up to
it or a NAK passes it, unless the same cycle raises a new request. A
later NAK renews it. The reference model keeps the end of the covered
entries and drops the request in the same way, and both Murphi models
keep it for a held or pending replay. The change adds 12 registers, a
12-bit subtraction of two registers and two compares of it with the
existing distance of ``received_ack_seq``.
No stage, port cycle or timing exception moved, and the decode latency
stays at 12 cycles.

The replay-control unit bench gained a group of 23 replay-drop cases
and a check, in every phase, that no replay starts with an empty window.
Against the replay_ctrl of release 1.3.1 it fails 16 cases (all those in
which the replay must be dropped) and passes the seven in which it must
run:

::

    replay drop nak e+1 ack k+1: tl_tx_ready falls in 109258 (e + 7),
    expected 109357 (e + 106) for the timeout replay
    replay drop due nak ack k+1 t+0: tl_tx_ready low in 111420 (t + 2),
    expected high from t + 2

and it passes on commit a6083fb (``replay drop: 23 cases, 0 failed``).
The model test ``check_dropped_replay`` fails on the model of release
1.3.1, which sends ``('replay', 2)`` and ``('replay', 3)`` after the
drops.

2 Run
=====

Commit a6083fb was cloned into a new folder with an empty build folder,
and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt the layout
of release 1.0 for the frozen check and the layout of release 1.3.2 from
the sources, ran the whole sign-off of both grades side by side under
``taskset`` on cores 0 to 6 and 7 to 14, and then the project's checks
at both clocks, the hand-off views and the model checks. The sign-off
command was version 1.6d. The commits after a6083fb change only the
unit bench, documents, the Murphi models, records and the trace
comparison's reference, which the build does not read.

::

    SIGNOFF PASS toliman_fec: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS toliman_fec_1200mhz: 29 passed; not applicable:
    antenna, rebuilt, levels, faults, record

``make signoff`` exited with 0 after 77 minutes. Its parts took the
times in the following table, from the dates of their outputs. Other
work ran on the machine during the sign-off runs (the unit benches, the
Murphi models and the trace comparison), and memory was not sampled.

====================================================  ==========
Part                                                  Minutes
====================================================  ==========
layout of release 1.0 (``make base``)                 6.7
synthesis and layout of release 1.3.2 to GDS          7.6
sign-off of the 1.0625 GHz grade, side by side        40.8
sign-off of the 1.2 GHz grade, side by side           37.2
own checks, hand-off and model checks, 4 jobs         21.8
====================================================  ==========

Both runs wrote their 19 figures to runs/signoff.csv. signoff/pending
holds no item.

3 Excerpts
==========

The sign-off run of the 1.0625 GHz grade:

::

    PASS  frozen       4 of 4 items passed, 348 s
    PASS  rtl          7 of 7 items passed, 741 s
            note: not a full proof: 158 of 46122 compare points rest on 20000 random cycles
    PASS  slack        36 of 36 items passed, 744 s
    PASS  mutants      2 of 2 items passed, 2446 s
            note: survivor 15 (all): rtl/rx_input.sv:50: ...
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... power_mw=122.8 period_ns=0.941 setup_slack_ns=0.094132
             hold_slack_ns=0.010175 cell_power_mw=33.64

The sign-off run of the 1.2 GHz grade:

::

    PASS  rtl          7 of 7 items passed, 910 s
            note: not a full proof: 158 of 46122 compare points rest on 20000 random cycles
    PASS  slack        36 of 36 items passed, 668 s
    PASS  mutants      2 of 2 items passed, 2232 s
    figures: ... power_mw=130.76 period_ns=0.833 setup_slack_ns=0.040132
             hold_slack_ns=0.010175 cell_power_mw=37.991

The project's checks and the hand-off views, in the same command:

::

    PASS gated_share_layout_pct 99.51 (at least 90, 14388 of 14459 registers)
    PASS slvt_share_pct 6.43 (at most 35, 4514 of 70209 cells)
    PASS insertion_clk_core_ss_ps 312.9 (at most 350)
    PASS skew_clk_core_ss_ps 32.3 (at most 80, over 14459 registers)
    PASS idle_ratio_pct 6.25 (at most 15)
    PASS reset_x_synth_1200mhz: every control output known after each reset
    PASS scan_shift: 32 chains shift the pattern with their inversions
    PASS func_ss every port within its flat slack

4 Ports against release 1.3.1
=============================

``make trace-compare`` (reference 4b7f3d7, release 1.3.1) ran both
sources under the sign-off bench at 0.941 and 0.833 ns: every port is
identical in every cycle of all twelve runs at both periods (``PASS
every port identical in every cycle``). The bench's runs never drop a
held or pending replay with a codeword stored meanwhile, or in its due
cycle, so the sign-off bench does not see the change. The unit bench
and the model test of section 1 do.

5 Protocol models
=================

``make model`` ran all seven verifiers after the change, two at a time
beside the make's checks, and found no error. The new cover "pending
replay dropped with a codeword stored since" is hit 21,692 times in the
lag-0 pipeline run.

=======================  ===========  =======  ===========  =======
Run                      States       Seconds  Before       Seconds
=======================  ===========  =======  ===========  =======
link_messages_core_low   6,056,176    224      5,671,587    210
link_messages_core_high  6,080,473    220      5,695,884    209
link_messages_both       7,047,031    209      6,579,097    205
link_messages_resets2    4,728,280    117      4,683,822    118
link_messages_depth2     945,932      17       944,008      18
link_pipeline            691,072      271      602,145      251
link_pipeline_lag1       630,492      260      552,151      243
=======================  ===========  =======  ===========  =======

The pipeline runs now take up to 271 s of their 300 s limit. A first
``make model`` beside both sign-off runs (load about 17 on 15 cores)
reached the limit in both pipeline runs, during the liveness proof.
Run by hand at that load without the limit, both ended with no error
after 312 s.

6 Figures
=========

The figures of both grades are given in the following table beside
those of release 1.3.1 (run signoff_10). Power and IR drop rest on the
SRAM's assumed 6 mW and typical view, and setup on its typical-only
timing view, so they are estimates.

=================================  ==============  ==============  ==============  ==============
Item                               1.3.1, 1.0625   1.3.2, 1.0625   1.3.1, 1.2 GHz  1.3.2, 1.2 GHz
                                   GHz             GHz
=================================  ==============  ==============  ==============  ==============
setup, func SS                     +75.7 ps        +94.1 ps        +21.7 ps        +40.1 ps
worst setup path                   tl_tx_kind[0]   tl_tx_valid to  tl_tx_kind[0]   tl_tx_valid to
                                   to load_q       bank1_address   to load_q       bank1_address
hold, func SS / TT / FF            +31.8 / +19.9   +33.5 / +21.1   +31.8 / +19.9   +33.5 / +21.1
                                   / +9.7 ps       / +10.2 ps      / +9.7 ps       / +10.2 ps
clk_core port skew, SS             11.6 ps         14.9 ps         11.6 ps         14.9 ps
insertion, SS / FF                 303.9 / 193.3   312.9 / 202.4   303.9 / 193.3   312.9 / 202.4
skew, SS / FF                      25.3 / 27.8     32.3 / 37.4     25.3 / 27.8     32.3 / 37.4
gate-enable slack, worst SS        227.1 ps        210.7 ps        157.1 ps        102.7 ps
idle ratio                         5.82 %          6.25 %          5.78 %          6.21 %
power at the workload              122.7 mW        122.8 mW        130.6 mW        130.8 mW
standard-cell power                33.54 mW        33.64 mW        37.87 mW        37.99 mW
of it sequential, combinational,   12.80, 16.35,   12.95, 16.45,   14.46, 18.47,   14.63, 18.58,
clock tree                         4.38 mW         4.23 mW         4.94 mW         4.78 mW
static IR drop, VDD / VSS          1.61 / 1.60 %   1.69 / 1.86 %   1.80 / 1.78 %   1.89 / 2.07 %
SLVT cells                         5.54 %          6.43 %          5.54 %          6.43 %
mutants caught, all and control    29/30, 20/20    29/30, 20/20    29/30, 20/20    29/30, 20/20
rtl check, points on random        148             158             148             158
cycles
synthesized cells                  49,205          49,182          49,205          49,182
standard-cell area                 10,871 um2      10,861 um2      10,871 um2      10,861 um2
=================================  ==============  ==============  ==============  ==============

The decode throughput (528.1 and 596.6 Mcw/s), the decode latency (12
cycles) and the data share (94.1 %) are those of release 1.3.1, and the
line and branch coverage of the sign-off bench is 100 %.

The new netlist was placed afresh, and the layout figures moved with the
placement. Setup at SS gained 18.4 ps at both grades, and hold gained
0.5 to 1.7 ps at every corner. The worst setup path now runs from the
north pin ``tl_tx_valid`` into ``u_store.g_slice[1].bank1_address_q[3]``.
The clock tree came out 9 ps longer with 7 to 10 ps more skew, so the
port skew rose by 3.3 ps. The worst gate-enable slack at SS is now that
of the rx gate, whose slack falls by the whole 108 ps of the shorter
period, so its path starts at a register. The VDD and VSS drops rose by
0.08 to 0.29 points at the clock buffer of one SRAM
(``clkbuf_u_store_g_slice_4_u_bank0_u_sram``), the SLVT share by 0.9
points and the standard-cell power by 0.10 and 0.12 mW. Every figure
meets its limit.

A query of the worst slack into each register of replay_ctrl at SS on
the final layout and parasitics, in the layout's own timing session with
the constraints of each grade (5 % OCV), gives ``request_q`` +80.0 ps
and ``request_last_q`` +90.8 ps at 0.833 ns (+188.0 and +198.8 ps at
0.941 ns). The replay_ctrl registers nearest their limit at 0.833 ns are
``ready_q`` (+43.0 ps) and ``hold_q`` (+45.8 ps), which the change does
not touch.
