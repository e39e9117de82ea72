..
   ------------------------------------------------------------------
   signoff_04.rst    whole sign-off run from a clean checkout
   ------------------------------------------------------------------

=====================================
Sign-off run 4: clean checkout
=====================================

1 Run
=====

Commit 3e52e01 was cloned into a new folder with an empty build folder,
and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt synthesis,
the layout (ECO passes at FF and at SS and FF), the GDS, the sign-off run,
the project's checks and the hand-off views. The layout is the first
sign-off of the RTL with coalesced ACKs and the configuration taken from
the tl_tx input register. Its DEF is byte for byte the one that the
working build made from the same commit. The sign-off took 27 minutes
and ended as follows.

::

    SIGNOFF PASS toliman_fec: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

signoff/pending is empty. runs/signoff.csv holds the figures of this run.

Synthesis gave 50,111 cells with 14,439 registers, against the 44,500
cells that the plan's unit budgets sum to, and 52,785 before the RTL
changes of this run. Placement, scan, the clock tree, 5,335 taps and the
two ECO passes (2,077 hold buffers) took the block to 65,033 placed
cells, against the plan's estimate of about 50,000. The plan's figures
are estimates made before synthesis, and the cell ceiling of the limits
(100,000) holds.

2 Excerpts
==========

::

    PASS  bench        17 of 17 items passed, 91 s
    PASS  mutants      2 of 2 items passed, 238 s
            note: survivor 14 (all): rtl/rx_input.sv:37: ... in the logic of u_decoder.u_rx_input.last_beat
    PASS  rtl          7 of 7 items passed, 419 s
            note: not a full proof: 165 of 46035 compare points rest on 20000 random cycles
            (u_decoder.u_crc_check.advanced_q[10], ... and 162 more)
    pass setup/func/SS: 0.066081 ns (at least 0), tl_tx_kind[0] to u_replay_ctrl.ready_q$_DFF_P_/D
    pass hold/func/FF: 0.010623 ns (at least 0), u_decoder.u_rx_input.beat_data[206]$_DFF_P_/QN
         to u_decoder.u_rx_input.beat_data[221]$_DFF_P_/SI
    pass drop/VDD: 1.8741 % (at most 3), 13.1 mV at hold18994 (237.492, 146.07)
    pass drop/VSS: 1.7526 % (at most 3), 12.3 mV at hold18994 (237.492, 146.34)
    figures: bench_data_share_pct=94.1 bench_decode_mcw_per_s=528.1 bench_decode_latency_cycles=12
             power_mw=138.9 setup_slack_ns=0.066081 hold_slack_ns=0.010623

3 Figures
=========

The sign-off figures are compared with those of run 3 in the following
table.

==================================  ================  ================
Figure                              signoff_03        signoff_04
==================================  ================  ================
checks passed                       28                28
setup slack, func SS / TT / FF      +27.5/+159.9/     +66.1/+188.2/
                                    +231.1 ps         +246.6 ps
setup slack, shift SS / TT / FF     +852.2/+885.6/    +840.4/+877.9/
                                    +900.4 ps         +895.8 ps
hold slack, func SS / TT / FF       +32.1/+20.0/      +28.5/+18.0/
                                    +3.3 ps           +10.6 ps
hold slack, shift SS / TT / FF      +32.1/+20.0/      +28.5/+18.5/
                                    +3.3 ps           +11.0 ps
TNS, every mode and corner          0                 0
data share, both ways at link rate  -                 94.1 %
power at the workload               138.9 mW          138.9 mW
of it SRAM macros                   89.0 mW           89.2 mW
of it clock network                 7.5 mW            7.6 mW
static IR drop, VDD / VSS           1.53 / 1.65 %     1.87 / 1.75 %
placed cells                        65,833            65,033
drc, router violations              0, 0              0, 0
gate simulation runs                24 of 24          24 of 24
clock_skew_ns (clk_scan, shift SS)  126.5 ps          128.2 ps
==================================  ================  ================

The project's checks (``make checks``, build/checks) on the same layout
are given in the following table.

===================================  ==========================  ===========
Check                                Figure                      Limit
===================================  ==========================  ===========
clk_core insertion, SS / FF          277.1 / 179.1 ps            350 ps
clk_core skew, all regions, SS / FF  29.6 / 31.9 ps              80 ps
skew per region, SS                  ungated 5.1, rx 26.1,       -
                                     replay 28.8, tx 18.5,
                                     SRAM clocks 27.2 ps
gate-enable slack, SS                rx 225.5, replay 153.7,     -
                                     tx 186.5 ps
clk_aon skew, SS / FF                0.2 / 0.3 ps                -
clk_scan in shift, SS / FF           latency 399.5 / 249.4 ps,   -
                                     skew 142.0 / 91.7 ps
idle ratio                           4.03 %                      15 %
registers behind a regional gate     99.51 %                     90 %
SLVT cells                           5.64 %                      35 %
scan shift, 32 chains                all pass, 531 shift cycles  -
reset simulation, RTL and netlist    no unknown control output   -
bump feed against the layout         600 VDD, 420 VSS points     -
mutant proof, rx_input reset         proved, fails as it must    -
                                     without the reset length
===================================  ==========================  ===========

The idle ratio is the standard-cell power of the idle run's idle window
(2.00 mW) over the workload's (49.74 mW), both from ``signoff run --only
power`` at TT. The hold at FF came out at +10.6 ps, as the flow's 10 ps
margin sets it (runs/route_05).

4 Left as found
===============

- The sign-off's rtl check rests 165 of 46,035 compare points, all in
  the CRC unit, on 20,000 random cycles rather than a proof.
- The mutant survivor 14 stays in the mutant count. Its equivalence under
  resets of three cycles or more is proved by ``make prove-mutant``.
- The message model's core-reset runs take 161 to 233 s against the
  300 s limit of ``make model``, which leaves little room on a loaded
  machine.
- Power and IR drop rest on the SRAM view's typical figures and the
  assumed 6 mW a SRAM, and are estimates.
