..
   ------------------------------------------------------------------
   signoff_06.rst    release 1.2 from a clean checkout
   ------------------------------------------------------------------

=====================================
Sign-off run 6: release 1.2
=====================================

1 Run
=====

Commit bb4591d was cloned into a new folder with an empty build folder,
and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt the layout
of release 1.0 from commit 593b6ab (build/base, for the frozen check),
synthesis of the release 1.2 sources, placement with scan and the spare
groups, the clock tree, routing, the ECO passes and the merged GDS, the
whole sign-off run of signoff/toliman_fec.toml, the project's checks with
``make trace-compare``, and the hand-off views with their checks. The
sign-off command was version 1.6d. The sign-off took 41 minutes, beside
a CI run on the same machine, and ended as follows, with the frozen
check judged against the routed database of release 1.0 and the goal
``cell_power_mw`` judged.

::

    SIGNOFF PASS toliman_fec: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

signoff/pending and tb/pending hold no item. runs/signoff.csv holds the
figures of this run. The whole ``make signoff`` exited with 0 after 101
minutes. An earlier clean-checkout run of commit 09d285a, whose layout
sources are those of bb4591d, gave the same sign-off figures to the last
digit; its build was lost with its machine, so this run is the record.

2 Excerpts
==========

::

    PASS  frozen       4 of 4 items passed, 434 s
            ports : 0 changes    pins : 0 changes
            pin_order : 0 changes    outline : 0 changes
    PASS  goals        5 of 5 items passed
            cell_power_mw : 33.986 (at most 42.3)
    PASS  equiv        6 of 6 items passed, 269 s
    PASS  rtl          7 of 7 items passed, 875 s
            note: not a full proof: 186 of 46086 compare points rest on 20000 random cycles
    PASS  bench        17 of 17 items passed, 205 s
    PASS  mutants      2 of 2 items passed, 450 s
            all : 93.333 % (at least 85), 28 of 30 caught
            control : 90 % (at least 70), 18 of 20 caught
            note: survivor 15 (all): rtl/rx_input.sv:50: ... in the logic of u_decoder.u_rx_input.last_beat
            note: survivor 26 (all): rtl/replay_ctrl.sv:188: bit 1 of a constant inverted in
                  'flit_base != 2'd3', in the logic of u_replay_ctrl.flit_count_q
            note: survivor 94 (control): rtl/replay_ctrl.sv:180: '...' stuck at 1 as the
                  condition of '(...) ? 2'd0 : flit_count_q', in the logic of u_replay_ctrl.flit_base
            note: survivor 109 (control): rtl/replay_ctrl.sv:222: ... stuck at 1 in
                  'reset || !replay_wanted', in the logic of u_replay_ctrl.held_q
    pass setup/func/SS: 0.053862 ns (at least 0), tl_tx_valid to u_replay_ctrl.ready_q$_DFF_P_/D
    pass hold/func/FF: 0.010487 ns (at least 0), u_decoder.u_rx_input.beat_data[357]$_DFF_P_/QN
         to u_decoder.u_rx_input.beat_data[361]$_DFF_P_/SI
    pass drop/VDD: 1.6271 % (at most 3), 11.4 mV at clkbuf_4_6__f__03459_ (184.14, 146.07)
    pass drop/VSS: 1.5647 % (at most 3), 11 mV at hold9446 (252.801, 146.34)
    pass power/total: 123.1 mW on the run test=workload, mode func, corner TT
    pass routing: 0 of 79295 signal nets open, 0 violations, 0 shorts, 0 nets above M7

3 Figures
=========

The sign-off figures of release 1.2 are compared with those of release
1.1 (run 5) in the following table.

==================================  ================  ================
Figure                              1.1 (signoff_05)  1.2 (signoff_06)
==================================  ================  ================
checks passed                       29 (frozen)       29 (frozen, goal)
setup slack, func SS / TT / FF      +66.3/+187.9/     +53.9/+170.8/
                                    +246.6 ps         +229.2 ps
setup slack, shift SS / TT / FF     +840.4/+877.9/    +848.2/+881.9/
                                    +895.8 ps         +898.6 ps
hold slack, func SS / TT / FF       +28.5/+18.0/      +29.0/+18.2/
                                    +10.6 ps          +10.5 ps
hold slack, shift SS / TT / FF      +28.5/+18.5/      +29.0/+18.7/
                                    +11.0 ps          +10.5 ps
TNS, every mode and corner          0                 0
throughput, latency                 528.1 Mcw/s, 12   528.1 Mcw/s, 12
data share, both ways at link rate  94.1 %            94.1 %
power at the workload               139.0 mW          123.1 mW
of it SRAM macros (est.)            89.2 mW           89.2 mW
standard cells (cell_power_mw)      49.8 mW           34.0 mW
static IR drop, VDD / VSS           1.87 / 1.75 %     1.63 / 1.56 %
synthesized cells                   52,827            48,140
placed cells                        65,776            73,650
standard-cell area                  10,587 um2        10,984 um2
wire length                         694,516 um        727,910 um
drc, router violations              0, 0              0, 0
gate simulation runs                24 of 24          24 of 24
mutants caught, all / control       29 of 30 / -      28 of 30 / 18 of 20
clock_skew_ns (clk_scan, shift SS)  128.3 ps          146.0 ps
frozen: ports, pins, pin order,     -                 0, 0, 0, 0
outline changes                                       changes
==================================  ================  ================

Release 1.1 is an ECO of the 1.0 layout, so its frozen check counted
cells and nets. Release 1.2 is a new layout, and its frozen table keeps
ports, pins, pin order and outline. The placed-cell count includes
fillers and taps, which the new placement of the smaller netlist raises.

The project's checks on the same layout are given in the following
table, beside those of release 1.1.

===================================  =====================  =====================
Check                                1.1 (signoff_05)       1.2 (signoff_06)
===================================  =====================  =====================
clk_core insertion, SS / FF          277.2 / 179.1 ps       326.2 / 203.1 ps
clk_core skew, all regions, SS / FF  29.7 / 31.9 ps         32.5 / 29.9 ps
skew per region, SS                  ungated 5.1, rx 26.2,  ungated 12.9, rx 28.3,
                                     replay 28.8, tx 18.5,  replay 22.1, tx 17.7,
                                     SRAM clocks 27.3 ps    SRAM clocks 24.3 ps
gate-enable slack, SS, regional      rx 223.8, replay       rx 192.5, replay
                                     150.7, tx 183.6 ps     270.7, tx 246.7 ps
gate-enable slack, SS, unit gates    -                      241.1 ps (pcs_tx gate)
                                                            to 459.6 ps
gate-enable slack, FF, worst         -                      387.4 ps
clk_scan in shift, SS / FF           skew 142.1 / 91.7 ps   skew 160.3 / 98.8 ps
idle ratio                           4.02 %                 6.36 %
registers behind a regional gate     99.51 %                99.51 %
unit gates, registers behind them    -                      26, 11,524
SLVT cells                           5.59 %                 6.08 %
scan shift, 32 chains                all pass               all pass
reset simulation, RTL and netlist    pass                   pass
bump feed against the layout         pass                   pass
mutant proof, rx_input reset         proved                 proved
outputs against release 1.1          -                      identical in every
(trace-compare)                                             cycle of 12 runs
abstract check                       pass                   pass (2,686 pins)
timing models, func and shift at     every port within      every port within
SS, TT and FF                        its flat slack         its flat slack
===================================  =====================  =====================

The idle ratio is the standard-cell power of the idle run's idle window
(2.16 mW) over the workload's (33.99 mW): the idle power stayed, and the
full-load power fell. The 24 spare flip-flops, whose clocks are tied,
are counted apart (registers_tied) and are in neither share nor skew.
The unit gates add a level under the regional gates, which raises the
insertion by 49 ps at SS.

The LEF abstract of the hand-off is byte for byte that of release 1.0
(build/base), and hence that of release 1.1, whose abstract equalled
1.0's (integration notes, section 9.2); ``make compare-abstract`` on the
same build reports 0 of 5 items differing (size, pins, pin order,
layers, pin shapes).

4 Left as found
===============

- The sign-off's rtl check rests 186 of 46,086 compare points, all in
  the CRC unit, on 20,000 random cycles rather than a proof.
- Four mutants survive the locked bench. Survivor 15 is proved
  equivalent by ``make prove-mutant``; 26, 94 and 109 are killed by the
  lag bench, outside the sign-off's count (design review, section 9).
- Power and IR drop rest on the SRAM view's typical figures and the
  assumed 6 mW a SRAM, and are estimates.
- The insertion delay leaves 24 ps to its 350 ps limit at SS.
