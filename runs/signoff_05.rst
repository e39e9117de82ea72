..
   ------------------------------------------------------------------
   signoff_05.rst    release 1.1 from a clean checkout
   ------------------------------------------------------------------

=====================================
Sign-off run 5: release 1.1
=====================================

1 Run
=====

Commit 65eb2fd was cloned into a new folder with an empty build folder,
and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt the layout
of release 1.0 from commit 593b6ab, the patched copy and its synthesis,
the list of changed end points, the ECO layout and its GDS, the sign-off
run of signoff/toliman_fec_eco.toml, the project's checks and the
hand-off views. The base DEF is byte for byte the one of the working
build, and so is the ECO DEF. The sign-off took 22 minutes and ended as
follows, with the frozen check judged against the 1.0 database.

::

    SIGNOFF PASS toliman_fec: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

signoff/pending is empty. runs/signoff.csv holds the figures of this run.
The whole ``make signoff`` exited with 0 after 78 minutes, with
``make eco-checks`` and ``make eco-handoff`` passing on the same build:
the abstract check (2,686 signal pins on their edges, supplies on M8 and
M9, M1 to M7 blocked) and the model check (every port of func and shift
at SS, TT and FF within its flat slack).

2 Excerpts
==========

::

    PASS  frozen       8 of 8 items passed, 291 s
            note: placement: frozen.except allows 74 changes
            note: clock_tree: frozen.except allows 24 changes
            note: logic: frozen.except allows 38 changes
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  rtl          7 of 7 items passed, 438 s
            note: not a full proof: 162 of 46035 compare points rest on 20000 random cycles
    PASS  bench        17 of 17 items passed, 136 s
    PASS  mutants      2 of 2 items passed, 302 s
            note: survivor 14 (all): .../eco/src/rtl/rx_input.sv:37: ... u_decoder.u_rx_input.last_beat
    pass setup/func/SS: 0.06629 ns (at least 0), tl_tx_kind[0] to u_replay_ctrl.ready_q$_DFF_P_/D
    pass hold/func/FF: 0.010623 ns (at least 0), u_decoder.u_rx_input.beat_data[206]$_DFF_P_/QN
         to u_decoder.u_rx_input.beat_data[221]$_DFF_P_/SI
    pass drop/VDD: 1.8741 % (at most 3), 13.1 mV at hold18994 (237.492, 146.07)
    pass drop/VSS: 1.7526 % (at most 3), 12.3 mV at hold18994 (237.492, 146.34)
    figures: cells_added=817 cells_removed=74 cells_resized=0 cells_moved=0 nets_rerouted=448

3 Figures
=========

The sign-off figures of release 1.1 are compared with those of release
1.0 (run 4) in the following table.

==================================  ================  ================
Figure                              1.0 (signoff_04)  1.1 (signoff_05)
==================================  ================  ================
checks passed                       28                29 (frozen)
setup slack, func SS / TT / FF      +66.1/+188.2/     +66.3/+187.9/
                                    +246.6 ps         +246.6 ps
setup slack, shift SS / TT / FF     +840.4/+877.9/    +840.4/+877.9/
                                    +895.8 ps         +895.8 ps
hold slack, func SS / TT / FF       +28.5/+18.0/      +28.5/+18.0/
                                    +10.6 ps          +10.6 ps
hold slack, shift SS / TT / FF      +28.5/+18.5/      +28.5/+18.5/
                                    +11.0 ps          +11.0 ps
TNS, every mode and corner          0                 0
throughput, latency                 528.1 Mcw/s, 12   528.1 Mcw/s, 12
data share, both ways at link rate  94.1 %            94.1 %
power at the workload               138.9 mW          139.0 mW
of it SRAM macros                   89.2 mW           89.2 mW
of it clock network                 7.6 mW            7.7 mW
static IR drop, VDD / VSS           1.87 / 1.75 %     1.87 / 1.75 %
synthesized cells                   50,101            52,827
placed cells                        65,033            65,776
wire length                         689,728 um        694,516 um
drc, router violations              0, 0              0, 0
gate simulation runs                24 of 24          24 of 24
mutants caught                      29 of 30          29 of 30
clock_skew_ns (clk_scan, shift SS)  128.2 ps          128.3 ps
frozen: added, removed, resized,    -                 817, 74, 0, 0,
moved cells, nets rerouted                            448
==================================  ================  ================

The project's checks (``make eco-checks``, build/eco/checks) on the same
layout are given in the following table, beside those of release 1.0.

===================================  =====================  =====================
Check                                1.0 (signoff_04)       1.1 (signoff_05)
===================================  =====================  =====================
clk_core insertion, SS / FF          277.1 / 179.1 ps       277.2 / 179.1 ps
clk_core skew, all regions, SS / FF  29.6 / 31.9 ps         29.7 / 31.9 ps
skew per region, SS                  ungated 5.1, rx 26.1,  ungated 5.1, rx 26.2,
                                     replay 28.8, tx 18.5,  replay 28.8, tx 18.5,
                                     SRAM clocks 27.2 ps    SRAM clocks 27.3 ps
gate-enable slack, SS                rx 225.5, replay       rx 223.8, replay
                                     153.7, tx 186.5 ps     150.7, tx 183.6 ps
clk_scan in shift, SS / FF           skew 142.0 / 91.7 ps   skew 142.1 / 91.7 ps
idle ratio                           4.03 %                 4.02 %
registers behind a regional gate     99.51 %                99.51 %
SLVT cells                           5.64 %                 5.59 %
scan shift, 32 chains                all pass               all pass
reset simulation, RTL and netlist    pass                   pass
bump feed against the layout         pass                   pass
mutant proof, rx_input reset         proved                 proved
===================================  =====================  =====================

The idle ratio is the standard-cell power of the idle run's idle window
(2.00 mW) over the workload's (49.82 mW). The 24 spare flip-flops, whose
clocks are tied, are counted apart (registers_tied) and are in neither
share nor skew. The gate-enable slack fell by 1.7 to 3.0 ps, although no
enable path was changed by the patch. The ECO rerouted 448 nets among
them, and the neighbours of the enable nets changed.

4 Left as found
===============

- The sign-off's rtl check rests 162 of 46,035 compare points, all in
  the CRC unit, on 20,000 random cycles rather than a proof.
- The mutant survivor 14 stays in the mutant count, proved equivalent by
  ``make prove-mutant``.
- The changed end points come from an inconclusive equivalence run;
  completeness is proved by sign-off's equiv (runs/eco_01).
- Power and IR drop rest on the SRAM view's typical figures and the
  assumed 6 mW a SRAM, and are estimates.
