..
   ------------------------------------------------------------------
   route_07_fresh_layout.rst    first layouts of release 1.2, spares, pins
   ------------------------------------------------------------------

==============================================
Route run 7: fresh layouts with frozen pins
==============================================

1 Runs
======

Release 1.2 is a new layout of the block from the sources, held by
sign-off's frozen check to the ports, pin shapes, pin order and outline
of the routed layout of release 1.0 (``make base``). The flow now places
the twelve spare groups of the plan (section 7.3) in a stage of its own,
``spares``, between scan stitching and placement. The groups are found
by query as in the ECO of release 1.1, and their flip-flops join no
chain because the chains are stitched before them.

Three layouts were built with ``make gds`` and 8 threads in build/, each
from a copy of the RTL of one commit, which the make variable ``RTL``
named. The working tree's rtl/ held uncommitted edits of other work at
the time and was not used.

========  =====================================  ============================
Layout    RTL                                    Pins
========  =====================================  ============================
A         e414c40, unit clock gates (26 gates)   placed by place_pins
B         f7be010, release 1.1                   frozen, as release 1.0
C         e414c40, unit clock gates (26 gates)   frozen, as release 1.0
========  =====================================  ============================

2 Pins
======

Layout A failed the frozen check
(``signoff run signoff/toliman_fec.toml --only frozen``):

::

    FAIL  frozen       2 of 4 items passed, 167 s
        fail pins: 2221 changes: clk_aon (was M6 0.027 84.608 0.096 84.64,
            is M4 0.027 82.272 0.111 82.296), ...
        fail pin_order: 2151 changes: ...

The floorplan gave each group of ports its span by name, and place_pins
chose the slots within the span from the netlist's connections, so a
new netlist moved 2,221 of the 2,686 signal pins. The floorplan now
creates every signal pin with the layer and box that it has in the
routed DEF of release 1.0, from flow/frozen_pins.tcl, which
scripts/frozen_pins.py writes from that DEF (``make frozen-pins``). It
fails on a port without a pin and on a pin without a port. Layouts B and
C passed the check, 4 of 4 items, and ``make compare-abstract`` found
the abstract of layout C equal to that of release 1.0 in size, pins,
pin order along each edge, layers and pin shapes.

3 Stage times
=============

The wall time of each stage is given in the following table, in
seconds, from the times at which make started the stages. Synthesis
includes its reports.

================  ==========  ==========  ==========
Stage             A           B           C
================  ==========  ==========  ==========
synthesis         9           10          9
floorplan         1           0           0
pdn               2           2           2
scan_swap         0           1           0
global_place      8           9           7
scan_stitch       1           1           0
spares            under 1     under 1     1
place             7           9           7
cts               41          44          38
global_route      54          41          40
route             24          23          24
eco_fast          131         81          79
eco               103         89          90
final             56          50          48
gds               13          11          11
total             451         372         357
================  ==========  ==========  ==========

4 Results
=========

The flow's figures and sign-off's power at the workload (``--only
power``, corner TT) are given in the following table beside those of
the ECO layout of release 1.1 (runs signoff_05 and eco_01). Power
figures rest on the SRAM's assumed 6 mW and typical view, and are
estimates.

=================================  ================  ================  ================
Figure                             1.1 ECO layout    B, 1.1 RTL        C, gated RTL
=================================  ================  ================  ================
setup WNS, func SS (flow)          +64.2 ps          +53.2 ps          +60.7 ps
hold WNS, func FF (flow)           +10.1 ps          +10.2 ps          +10.3 ps
router violations                  0                 0                 0
design area                        24,788 um2        24,677 um2        24,974 um2
spare cells                        648               648               648
frozen check                       -                 4 of 4            4 of 4
power_mw                           139.0             137.94            123.06
macro_power_mw                     89.2              89.16             89.16
standard-cell power                49.8              48.78             33.90
sequential                         -                 24.43             13.01
combinational                      -                 16.45             16.70
clock                              -                 7.91              4.20
=================================  ================  ================  ================

Layout B shows what a new layout alone changes: 1.0 mW less
standard-cell power than the ECO layout of the same RTL. Layout C, with
the unit gates, uses 33.90 mW in the standard cells, 14.88 mW less than
layout B, most of it in the sequential cells (24.43 to 13.01 mW) and the
clock tree (7.91 to 4.20 mW). That is 32% below the 49.8 mW of release
1.1, and within the 42.3 mW of the cell_power_mw goal.

The clock report of layout C (``make handoff``) gives a clk_core
insertion of 311.9 ps at SS and 196.3 ps at FF, against 277.2 and
179.1 ps in release 1.1, because every unit gate adds a stage below
its regional gate. Skew over the 14,439 clk_core registers is 34.7 ps
at SS and 33.7 ps at FF. The worst gate-enable slack at SS is 218.6 ps
at u_rx_gate, and that of the unit gates 231.4 ps at u_tx_mux.u_out_gate.
The gated share is 99.51% in both layouts, and 11,524 registers of
layout C sit behind one of its 26 unit gates. The idle ratio of layout C
is 6.38% (2.16 mW idle against 33.90 mW at the workload), against 4.02%
in release 1.1, because the idle power stayed while the workload's fell.

The hand-off of layout C passed its checks: the abstract check, every
timing model within its flat slack in both modes at SS, TT and FF, and
``make compare-abstract`` with 0 of 5 differences. Its abstract is byte
for byte that of release 1.0. The bump feed, the SLVT share (7.80%), the
scan shift through all 32 chains and the equivalence of the placed
netlist with the RTL, spare cells included, passed on the same layout,
and ``make checks-bad`` saw every check fail on its case.

5 Not run
=========

No whole sign-off run was made on either layout. Timing, equivalence,
the decks and the goals are therefore unjudged here, and the
cell_power_mw goal stands unjudged beside the ``--only power`` figure.
The reset simulation and the mutant proof read rtl/ of the working tree,
which held other uncommitted edits, and were not run. Own checks and
hand-off ran on layout C only.
