..
   ------------------------------------------------------------------
   signoff_09.rst    release 1.3, whole clean make signoff, both grades
   ------------------------------------------------------------------

==============================================
Sign-off run 9: release 1.3 at both grades
==============================================

1 Run
=====

Commit fad1bb6 was cloned into a new folder with an empty build folder,
and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt the layout
of release 1.0 from commit 593b6ab (for the frozen check) and the layout
of release 1.3 from the sources. It then ran the whole sign-off of
signoff/toliman_fec.toml and of signoff/toliman_fec_1200mhz.toml side
by side, each under ``taskset`` on half of the 15 cores (0 to 6 and 7 to
14), then the project's checks at both clocks, ``make trace-compare``
and the hand-off views of both grades with four jobs, and last ``make
check-models``. The sign-off command was version 1.6d. Both runs ended
as follows, with the frozen check and the goals judged.

::

    SIGNOFF PASS toliman_fec: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS toliman_fec_1200mhz: 29 passed; not applicable:
    antenna, rebuilt, levels, faults, record

``make signoff`` exited with 0 after 109 minutes, against 132 minutes
for one grade at commit 8c11671 (run signoff_08). Its parts took the
times in the following table, from the dates of their outputs.

====================================================  ==========
Part                                                  Minutes
====================================================  ==========
layout of release 1.0 (``make base``)                 10.6
synthesis and layout of release 1.3 to GDS            10.2
sign-off of the 1.2 GHz grade, side by side           47.2
sign-off of the 1.0625 GHz grade, side by side        55.3
own checks, trace comparison and hand-off, 4 jobs     32.8
model checks of both grades                           0.5
====================================================  ==========

The machine had 47 GB of memory. Sampled every 20 s from ten minutes
into the sign-off runs, the memory in use peaked at 41.1 GB, 14 minutes
into them.

Both runs wrote their figures to runs/signoff.csv, 19 each, and the
file holds both names. signoff/pending holds no item.

2 Excerpts
==========

The sign-off run of the 1.0625 GHz grade:

::

    PASS  bench        17 of 17 items passed, 1298 s
    PASS  frozen       4 of 4 items passed, 470 s
    PASS  rtl          7 of 7 items passed, 1433 s
            note: not a full proof: 158 of 46086 compare points rest on 20000 random cycles
    PASS  power        4 of 4 items passed, 1541 s
    PASS  ir           2 of 2 items passed, 2476 s
    PASS  gatesim      24 of 24 items passed, 2941 s
    PASS  sdc          22 of 22 items passed, 3051 s
    PASS  drc          3 of 3 items passed, 3289 s
    PASS  mutants      2 of 2 items passed, 3314 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... bench_decode_mcw_per_s=528.1 bench_decode_latency_cycles=12
             power_mw=122.83 period_ns=0.941 setup_slack_ns=0.088351
             hold_slack_ns=0.010702 cell_power_mw=33.668

The sign-off run of the 1.2 GHz grade:

::

    PASS  bench        17 of 17 items passed, 462 s
    PASS  frozen       4 of 4 items passed, 503 s
    PASS  rtl          7 of 7 items passed, 1067 s
            note: not a full proof: 158 of 46086 compare points rest on 20000 random cycles
    PASS  power        4 of 4 items passed, 1411 s
    PASS  ir           2 of 2 items passed, 2130 s
    PASS  gatesim      24 of 24 items passed, 2408 s
    PASS  sdc          22 of 22 items passed, 2652 s
    PASS  drc          3 of 3 items passed, 2772 s
    PASS  mutants      2 of 2 items passed, 2827 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... bench_decode_mcw_per_s=596.6 bench_decode_latency_cycles=12
             power_mw=130.79 period_ns=0.833 setup_slack_ns=0.034351
             hold_slack_ns=0.010702 cell_power_mw=38.022

The project's checks, the trace comparison and the hand-off views, in
the same command:

::

    PASS gated_share_layout_pct 99.51 (at least 90, 14376 of 14447 registers)
    PASS slvt_share_pct 6.85 (at most 35, 4763 of 69526 cells)
    PASS insertion_clk_core_ss_ps 307.3 (at most 350)
    PASS skew_clk_core_ss_ps 26.1 (at most 80, over 14447 registers)
    PASS idle_ratio_pct 6.01 (at most 15)
    PASS idle_ratio_pct 5.96 (at most 15)
    FIGURE enable_slack_worst_ss_ps 259.5
    FIGURE enable_slack_worst_ss_ps 151.5
    PASS reset_x_synth: every control output known after each reset
    PASS reset_x_synth_1200mhz: every control output known after each reset
    PASS scan_shift: 32 chains shift the pattern with their inversions
    PASS rx_input reset mutant equivalent with resets of three cycles or more
    PASS every port identical in every cycle
    PASS abstract 2686 signal pins on their edges, supplies on M8 and M9, M1 to M7 blocked
    PASS func_ss every port within its flat slack
    PASS shift_ff every port within its flat slack

Of each pair of idle-ratio and enable-slack lines the first is the
1.0625 GHz grade's clock report and the second the 1.2 GHz grade's. The
trace comparison printed its PASS line for 0.941 and for 0.833 ns, and
the model check its lines for both grades. No line of the command's
output began with FAIL.

3 Figures
=========

The figures of both grades are given in the following table beside
those of release 1.2.1 (run signoff_08). Power and IR drop rest on the
SRAM's assumed 6 mW and typical view, and setup on its typical-only
timing view, so they are estimates.

=====================================  ================  ================  ================
Item                                   1.2.1             1.3, 1.0625 GHz   1.3, 1.2 GHz
=====================================  ================  ================  ================
setup, func SS                         +53.9 ps          +88.4 ps          +34.4 ps
worst setup path                       tl_tx_valid to    tl_tx_first to    tl_tx_first to
                                       ready_q           pending_q[0]      pending_q[0]
hold, func SS / TT / FF                +29.0 / +18.2 /   +32.1 / +20.4 /   +32.1 / +20.4 /
                                       +10.5 ps          +10.7 ps          +10.7 ps
clk_core port skew, SS                 17.1 ps           12.6 ps           12.6 ps
power at the workload                  123.1 mW          122.8 mW          130.8 mW
standard-cell power                    33.99 mW          33.67 mW          38.02 mW
of it sequential, combinational,       -                 12.86, 16.49,     14.52, 18.62,
clock tree                                               4.32 mW           4.88 mW
static IR drop, VDD / VSS              1.63 / 1.56 %     1.54 / 1.91 %     1.72 / 2.13 %
decode throughput                      528.1 Mcw/s       528.1 Mcw/s       596.6 Mcw/s
mutants caught, all and control        29/30, 20/20      29/30, 20/20      29/30, 20/20
rtl check, points on random cycles     508               158               158
synthesized cells                      48,140            49,089            49,089
standard-cell area                     10,984 um2        10,776 um2        10,776 um2
=====================================  ================  ================  ================

The rtl check proves the final netlist equal to the RTL except for the
compare points that it leaves to random simulation. Both runs left 158,
against 508 in run signoff_08. The release run of the 1.2 GHz grade left
488 on the same netlist and layout (run release_06), as release 1.2 gave
186 and 508 on one layout (runs signoff_06 and signoff_08). The count
therefore follows the load of the machine during the proof and not the
RTL or the netlist, and no change of release 1.3 raised it. Every unit
keeps its registers, since rtl/ is byte for byte that of release 1.2.1,
so no unit proof against release 1.2.1 was needed, and the trace
comparison stands for the ports.

The worst IR drop of both rails and both grades lies at one hold buffer
(hold13551, at 253.0, 146.1 um). Release 1.2.1 had its worst VSS drop at
a hold buffer 0.2 um from there (1.56%) and its worst VDD drop at a
clock buffer at 184.1, 146.1 um (1.63%). The VSS drop at 1.0625 GHz rose
by 0.35 points with the new placement, and it rises further
with the power of the faster grade, within the 3% of the specification.
