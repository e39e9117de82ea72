..
   ------------------------------------------------------------------
   route_08_faster_grade.rst    layout of release 1.3 for both grades
   ------------------------------------------------------------------

=============================================
Route run 8: one layout for both speed grades
=============================================

1 Runs
======

Release 1.3 signs off one layout at two clk_core periods, 0.941 ns
(1.0625 GHz) and 0.833 ns (1.2 GHz). The func constraints of both grades
come from constraints/func.sdc, which takes the period and the budgets of
the south and north edges (330 and 470 ps, or 292 and 416 ps) from the
grade. Every exception and clock definition is shared. The flow settings
name the 1.2 GHz grade, so synthesis, placement, the clock tree, the
repairs and the ECO all time the block at 0.833 ns.

Two timing runs decided the approach. The layout of release 1.2.1 (clean
build of commit 8c11671, run signoff_08) was first timed at 0.833 ns with
``signoff run signoff/toliman_fec_1200mhz.toml --only timing``. The
unchanged RTL was then built with ``make gds THREADS=8`` against the
faster grade (the sources of commit 0f3322d, uncommitted at the time),
and timed with ``--only timing`` on both configurations, each with its
own ``--out`` (t1_1062 and t1_1200).

2 Paths at 0.833 ns
===================

The layout of release 1.2.1 misses setup at 0.833 ns by 21.2 ps:

::

    FAIL  slack        35 of 36 items passed, 603 s
        fail setup/func/SS: -0.021246 ns (at least 0),
        u_seq_check.received_ack_seq[0]$_DFF_P_/QN to
        u_replay_ctrl.oldest_q[5]$_DFFE_PP_/D; 18 of 30288 endpoints miss,
        by 0.2508 ns in all

Fifteen of the 18 failing end points lie in replay_ctrl behind
``received_ack_seq``, which passes the ACK distance compare and the timer
restart. The others are a CRC residue bit after the solver's error value
and ``ready_q`` from ``tl_tx_valid``. The worst end point of each path
family is given in the following table, before and after, at func SS
with 0.833 ns.

====================================  ==========================  ==========  ==========
End point                             Worst start point           1.2.1       1.3
====================================  ==========================  ==========  ==========
u_replay_ctrl.oldest_q                received_ack_seq, next_q    -21.2 ps    +134.3 ps
u_replay_ctrl.timer_q                 received_ack_seq, oldest_q  -19.0 ps    +120.9 ps
u_crc_check.crc_residue               solver error values         -8.4 ps     +76.3 ps
u_replay_ctrl.ready_q                 tl_tx_valid, tl_tx_first    -0.1 ps     +37.6 ps
u_crc_check.low_q                     rx_input.beat_data          +1.3 ps     +64.8 ps
u_solver.locator_*                    solver z0_7                 +4.4 ps     +107.1 ps
u_syndrome.partial_q                  rx_input.beat_data          +6.2 ps     +72.3 ps
u_replay_ctrl.flit_count_q            tl_tx_valid, tl_tx_first    +8.6 ps     +59.5 ps
store bank addresses                  tl_tx_valid, tl_tx_first    +11.0 ps    +47.4 ps
u_replay_ctrl.transfer_forward_q      tl_tx_valid, tl_tx_first    +17.1 ps    +102.9 ps
u_replay_ctrl.pending_q               tl_tx_valid, tl_tx_first    +44.0 ps    +34.4 ps
====================================  ==========================  ==========  ==========

Of 31,615 timed setup end points, 478 had less than 60 ps at 0.833 ns on
the layout of release 1.2.1, and 903 less than 100 ps. The new layout has
20 and 200. Its worst path is ``tl_tx_first`` from the north pin (416 ps
budget) into ``pending_q[0]`` at +34.4 ps. The transmit input family is
now the only one within 50 ps, and it starts at a port whose budget the
specification fixes.

The cause of the misses was the target, not the structure. The layout
of release 1.2 was mapped, placed and repaired for 0.941 ns, and the
repairs stopped once every path met that period. Timed at 0.833 ns from
synthesis on, the same RTL gave 49,099 cells (48,150), with 8.7% LVT
cells (5.5%) and a synthesis slack of -7.9 ps at 0.833 ns (-20.5 ps at
0.941 ns), and the repairs then closed every family with the figures
below. No RTL, floorplan or clock-tree change was made, so no stage
moved, the decode latency stays at 12 cycles, and no timing exception
was added.

3 Results
=========

The flow's figures and those of the timing runs are given in the
following table beside the layout of release 1.2.1. Setup and hold are
sign-off's worst slacks, the clock figures the clock report's.

==================================  ====================  ====================
Figure                              1.2.1 (8c11671)       1.3 layout
==================================  ====================  ====================
synthesis cells                     48,150                49,099
setup, func SS at 0.941 ns          +53.9 ps              +88.4 ps
setup, func SS at 0.833 ns          -21.2 ps              +34.4 ps
hold, func FF                       +10.5 ps              +10.7 ps
hold, func SS and TT                +29.0, +18.2 ps       +32.1, +20.4 ps
timing repair buffers, inverters    19,779, 3,393         15,258, 2,903
standard cells (check-vt)           73,650                69,526
SLVT cells                          6.08%                 6.85%
design area                         25,029 um2            24,821 um2
clk_core insertion SS / FF          326.2 / 203.1 ps      307.3 / 194.8 ps
skew over every register SS / FF    32.5 / 29.9 ps        26.1 / 30.7 ps
gate-enable slack, SS at 0.941 ns   192.5 ps              259.5 ps
gate-enable slack, SS at 0.833 ns   -                     151.5 ps
standard-cell power, 0.941 ns       33.99 mW              33.67 mW
standard-cell power, 0.833 ns       -                     38.02 mW
idle ratio at 0.941 / 0.833 ns      6.36% / -             6.01% / 5.96%
router violations                   0                     0
==================================  ====================  ====================

The power figures come from the clock report's sign-off power runs at
TT (``make clock-report clock-report-1200mhz``) and rest on the SRAM's
assumed 6 mW and typical view, so they are estimates. Both timing runs
passed every timing check, with the constraints of each grade:

::

    PASS  slack        36 of 36 items passed, 623 s
    PASS  clocks       13 of 13 items passed, 2402 s
    PASS  constrained  19 of 19 items passed, 2402 s
    PASS  exceptions   3 of 3 items passed, 2402 s
    PASS  sdc          22 of 22 items passed, 2403 s
    figures: period_ns=0.833 setup_slack_ns=0.034351 hold_slack_ns=0.010702
             timed_endpoints=60663 exceptions=17 excepted_endpoints=1345
             max_delays_ns=0.833

The layout took 11 minutes to GDS with 8 threads. Every port is the same
in every cycle of every run line of the bench as with the sources of
release 1.2.1, at 0.941 ns and at 0.833 ns (``make trace-compare``, 12
runs at each period), because the RTL is unchanged.

4 Not run
=========

These runs judged timing only. The whole sign-off of both grades, power,
the decks and the goals are judged in run signoff_09.
