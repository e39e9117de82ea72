..
   ------------------------------------------------------------------
   place_01_outline_grid.rst    outline, SRAM row and power grid
   ------------------------------------------------------------------

=========================================
Placement run 1: outline, SRAM row, grid
=========================================

1 Run
=====

The floorplan and power-grid stages (``make floorplan pdn``) ran on the
first netlist of the full RTL from synthesis, with 52,884 cells, 14,399
registers and the ten SRAMs (netlist sha256 885f3cd7). Two faults showed
up on the way and were fixed in the scripts. Both are reproduced below on
this netlist by putting back the first setting.

2 Outline
=========

The outline is worked out from the netlist by the floorplan stage. Each
DFFHQN flop counts with the area of its SDFH twin, which replaces it after
the floorplan. The figures are given in the following table.

==============================  ==================
Figure                          Value
==============================  ==================
Cells with scan flops           9,389.6 um2
SRAMs                           14,044.8 um2
Core                            267.516 x 168.480 um, 45,071.1 um2
Die                             271.836 x 172.800 um, 46,973.3 um2
Starting utilization            51.99 %
Aspect ratio (core)             1.588
Minimum core width              257.200 um (167.2 + 5 x 18)
Channel width                   20.063 um, 16.06 um of rows
==============================  ==================

The 52% core is 10.3 um wider than the SRAM row needs, so it was not
widened.

3 SRAM pins off the M4 tracks
=============================

With the core height rounded to whole rows (622 rows, core top at
170.100 um), ``place_macro`` put the SRAMs on the next M4 track instead of
flush with the north edge:

::

    [INFO MPL-0035] Macro u_store.g_slice\[0\].u_bank0.u_sram placed.
        Bounding box (2.160um, 86.112um), (18.880um, 170.112um). Orientation MY
    Error: floorplan.tcl, 107 u_store.g_slice\[0\].u_bank0.u_sram moved off its slot

The SRAM pins lie on a 0.048 um grid from the macro's origin, so the
macro's y must be a multiple of 0.048 um. With the 2.16 um margin the core
top is one only if the core height is a multiple of eight rows (2.16 um).
The floorplan now rounds the height to eight rows and lets the width take
up the utilization. All ten SRAMs now end exactly at the core top
(170.640 um), and the stage stops if a macro leaves its slot.

4 Stacked vias under the M8 mesh
================================

The first mesh had 1.6 um M8 and M9 straps at a 25 um pitch, 0.4 um
apart. pdngen warned that the spacing breaks the rule for wide metal:

::

    [WARNING PDN-9521] Spacing (0.4000 um) specified for layer M8 is less than
        the 1.0000 um that wires of 267.5160 um length need.

It also dropped stacked vias without a message. A 25 um pitch drifts over
the 5.4 um pitch of the M6 pairs, and where an M8 strap crosses an M6
strap of the other net, the M5 to M8 stack would short to it and is left
out. On an earlier outline every VSS stack fell that way, and
check_power_grid found the lower VSS grid cut off from its M9 pins
(PSM-9098). The grid now has M8 and M9 pairs at 21.6 um (four M6 pitches)
with 1 um spacing, offset so that each M8 pair sits in the 4.7 um gap
between two M6 pairs. The stacks are counted in the following table.

==============================  ===========  ===========
Figure                          25 um mesh   21.6 um mesh
==============================  ===========  ===========
M5 to M8 stacks, VDD            200          400
M5 to M8 stacks, VSS            150          400
Stacks dropped                  50 (VSS)     0
PDN-9521 spacing warnings       2            0
check_power_grid VDD, VSS       connected    connected
==============================  ===========  ===========

5 SRAM supply pins
==================

The core M5 straps run over each SRAM, and the SRAM grid joins them to the
M4 supply pins. The stage counts the V4 vias on every M4 supply shape of
every SRAM and stops if one has none: all 2,190 shapes (219 M4 stripes
in each SRAM) have at least one. pdngen still reports 109 M4 to M5 vias
that it could not fit where an M5 strap only half covers an SRAM edge
(PDN-0110, listed in ``reports/pdn_failed_vias.txt``). The pins they would
have served are reached by the other straps.

6 Not checked
=============

Static IR drop, the grid's DRC and the bump pattern of the mesh are left
to the sign-off stages. The taps were judged by ``signoff run --early`` on
the placed design (run 2).
