..
   ------------------------------------------------------------------
   power_01_cell_power.rst    standard-cell power of release 1.2
   ------------------------------------------------------------------

==============================================
Power run 1: standard-cell power at full load
==============================================

1 Cause
=======

Release 1.1 used 49.8 mW in its standard cells at the workload (sign-off
run signoff_05, power at TT, SRAMs excluded). Half of it was in
flip-flops, and most of those were clocked in every cycle, because the
regional gates stay open at full load while a beat is valid in only
62.5% of the cycles. The delay line alone took 10.1 mW, a shift register
of nine 640-bit stages with no enable. The data registers of tx_mux and
seq_check had enables, which synthesis built as multiplexers in front of
flip-flops that were still clocked in every cycle.

2 Change
========

Commit e414c40 made the delay line a ring of nine gated entries, read
at a fixed slot, and gave the data registers of rx_input, corrector,
seq_check and tx_mux unit clock gates under the regional gates (plan,
sections 3.2, 6.5 and 8.3). The outputs of the block are unchanged in
every cycle of the twelve bench runs: ``make trace-compare`` recorded
every output of the block in every clk_core and clk_aon cycle for the
sources of release 1.1 (f7be010) and of e414c40, and found them equal
(``PASS every port identical in every cycle``). The same comparison
fails on a copy whose tl_rx data gate loads every decoded beat.

Each step was judged with sign-off's power run (``--only power``, own
folder) on a routed layout before the next one. The split of each run
by class and by unit comes from ``scripts/power_split.py`` on the run's
report and ``power/instances.tsv``.

3 Figures
=========

The runs are listed in the following table, in mW at the workload.

=========================  ==========  ==========  ==========  ==========  ==========
Part                       1.1         1.1 RTL,    e414c40,    e414c40,    1.2
                           signoff_05  route_07 B  clone       route_07 C  signoff_06
=========================  ==========  ==========  ==========  ==========  ==========
whole block                139.0       137.9       122.2       123.1       123.1
SRAM macros (est.)         89.2        89.2        89.2        89.2        89.2
standard cells             49.8        48.8        33.1        33.9        34.0
sequential                 24.6        24.4        12.9        13.0        12.7
combinational              17.6        16.5        16.0        16.7        17.0
of it hold buffers         0.9         1.0         1.0         1.1         1.2
clock network              7.7         7.9         4.1         4.2         4.3
of it leaf buffers         6.5         6.6         3.0         3.1         3.1
leakage, whole block       1.4         1.3         1.3         1.4         1.4
=========================  ==========  ==========  ==========  ==========  ==========

The layout of release 1.1's RTL from the 1.2 flow (route_07 B) is within
1 mW of the ECO layout, so the saving comes from the RTL. The clone run
of e414c40 had no spare cells and its pins placed by place_pins, and the
other three the spares and frozen pins. Run signoff_06 is the sign-off of
release 1.2 (commit bb4591d), which also holds the changes of the
acknowledgment path (eight flip-flops in replay_ctrl).

The standard-cell power by unit is given in the following table.

=======================================  =========  =========
Unit                                     1.1 (mW)   1.2 (mW)
=======================================  =========  =========
delay line                               10.1       1.8
tx_mux                                   6.1        2.4
seq_check                                3.5        3.1
solver                                   2.4        2.5
crc_check                                2.3        2.6
rx_input                                 1.7        1.1
syndrome                                 1.6        1.8
corrector                                1.5        1.9
store logic                              2.5        2.2
other units                              1.8        2.6
top level (clock tree, repair buffers)   16.3       12.1
=======================================  =========  =========

The budget of plan section 8.3 derived about 31.6 mW, holding every
unit without a unit gate at its 1.1 figure. The measured 34.0 mW is
2.4 mW above it, because those units rose by 1.8 mW in the new layout
(solver, CRC check, syndrome, corrector logic and other units, table
above), and the delay line with its read multiplexer came to 1.8 mW
against 1.7 mW derived. The goal of 42.3 mW is met with 8.3 mW to
spare.

4 Not checked
=============

The SRAM power is the Liberty typical figure plus the assumed 6 mW each
and is an estimate. The activity comes from the workload run without
cell delays, so glitch power is left out, as sign-off notes. The idle
ratio rose because the workload power fell while the idle power stayed
about 2 mW (clock report of signoff_06).
