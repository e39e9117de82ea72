..
   ------------------------------------------------------------------
   route_03_global_route.rst    layer derating for a global route without overflow
   ------------------------------------------------------------------

==============================================
Route run 3: global route and detailed route
==============================================

1 Run
=====

flow/global_route.tcl routes the block after the tree, repairs it on the
global routes and routes it again in full. flow/route.tcl then routes it
in detail on M2 to M7 with 8 threads. The run is on the full netlist
(placement of 06:24).

2 First route
=============

At the platform's derating of 25% on every layer, the global route ended
with gcell edges over their capacity, although none was short of real
tracks:

::

    [INFO GRT-9010] 394 gcell edges exceed the adjusted capacity by 413 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (85.5, 143.6) (87.8, 145.9) um: 111% of what detailed routing can fill; 0.6% of the die is above 100%.

The placement before the tree already showed 375 such edges, so the tree
and the hold cells did not cause them.

3 Cause and fix
===============

The crowded places are the north channels, where the 128 tl_tx and
tl_rx bits of a slice meet the SRAM pins and their hold cells, and the
decoder trees at the south centre, where the input bits run inward. Both
load the horizontal layers most. Padding the cells by one site in
legalization changed nothing (358 edges), because the wires and not the
cells fill these places.

The stage now routes with the horizontal layers whole (M6 has its straps
taken off already) and eases the vertical derating step by step until no
edge is over. It stops with an error if even the whole layers overflow,
and the repaired block is routed again in full in the same way, because
an incremental route left one edge over. The steps on the full netlist
are given in the following table.

=====================================================  ===============
Derating (M2, M3, M4, M5, M6, M7)                      Edges over
=====================================================  ===============
0.25 on all (platform)                                 394
0.05, 0.15, 0.05, 0.15, 0, 0.15                        8
0, 0.15, 0, 0.15, 0, 0.15                              7
0, 0.05, 0, 0.05, 0, 0.05                              0
=====================================================  ===============

4 Result
========

The detailed route closed from 7,614 violations in the first pass to 0
after the fifth, in 21 s on 8 threads. The ECO round routed 3,977 nets
again, also to 0 violations. The figures of the final block are given in
the following table.

===================================  ================
Figure                               Value
===================================  ================
global route overflow                0 gcell edges
router violations                    0
router check on the filled block     0 markers
antenna violations                   0 (no rules in the kit)
wiring faults                        0
signal wire                          676 mm
===================================  ================

The tightest places stay above what the global router counts as
routable (up to 118%), so a denser channel may not close as easily.

Sign-off's routing check (--only) passed with no open, short or router
marker, and lvs passed on the GDS of flow/gds.py (every port labelled,
the GDS equal to the database). drc found nothing on the signal wiring
and failed two rules on the supply grid, M6.W.2 (194 markers) and
V7.M7.EN.1 (44 markers), at the M6 and M7 pads of the stacked vias from
M5 to M8 that the power grid stage draws.
