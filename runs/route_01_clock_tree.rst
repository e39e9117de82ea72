..
   ------------------------------------------------------------------
   route_01_clock_tree.rst    clock tree cells, trunk layers and SRAM clocks
   ------------------------------------------------------------------

==============================================
Route run 1: clock tree
==============================================

1 Run
=====

flow/cts.tcl places the two root muxes and the three regional gates at
the clk_core pin in the south centre, takes the SRAM clock pins off,
builds the tree in func mode at SS and FF, gives the trunk nets the
double rule on M6 and M7, and hangs each SRAM on the replay tree. The
tree choices were made on the placement of the partial netlist (real
decoder, stand-ins for seq_check and replay_ctrl, 14,052 flops), whose
clock network is the same as the full one. The figures at the end are
those of the full netlist after routing.

2 First tree
============

With the builder's own choice of cells (RVT buffers) and the platform's
clock wire values, the tree had eight levels and missed the 350 ps
insertion limit at SS:

::

    [INFO CTS-0901]  Latency 347.8 - 363.6 ps, skew 15.8 ps, largest slew at a register 46.0 ps
    [WARNING CTS-0927] clk_core reaches a clock gate or divider 311.6 ps before its last register.

3 Cause and fix
===============

Almost all of the insertion lies behind the gates, on the 300 um from
the root to the north corners, and RVT buffers are slow at SS. The tree
is now built from SLVT buffers (BUFx4f to BUFx24), and the nets that
reach no register are held to M6 and M7 before the tree is built, so
that the builder prices them on those layers. The double-width rule is
given to these trunk nets after the tree (56 nets). On the full netlist
the clock network holds 474 SLVT cells, 0.7% of the 65,452 cells, and
SLVT cells of every kind make 4.7% (limit 35%).

The builder's estimates for the options tried are given in the
following table (SS, partial netlist).

==========================================  ==================  ========
Tree                                        Latency (ps)        Buffers
==========================================  ==================  ========
RVT buffers, builder's layers               347.8 to 363.6      405
SLVT buffers                                246.0 to 271.4      313
SLVT buffers, ICGx4 SLVT gates              246.0 to 265.1      319
SLVT buffers, trunk on M6 and M7            238.0 to 257.2      301
==========================================  ==================  ========

The gates keep the RTL's ICGx2 RVT cell, because a larger SLVT gate
gained only 15 ps.

The SRAMs would otherwise go on a macro tree of their own. Each now gets
a buffer beside the nearest leaf buffer of the replay tree, on that
leaf's input net. Their clocks arrive 10 to 12 ps after the replay
registers' mean, inside the spread of the registers.

A tree on the clk_scan net alone, in shift mode, rebuilt the whole
network below the muxes (skew from 25 to 65 ps), so clk_scan gets three
repeaters by hand on its 215 um from the west edge to the root instead.

4 Result
========

The arrivals of the rising edge on the full netlist after routing and
extraction (midway between early and late, as sign-off takes them) are
given in the following table.

==========  =======  =================  =================  ==========
Region      Sinks    SS first to last   FF first to last   SS skew
==========  =======  =================  =================  ==========
ungated     70       236.3 to 242.1     140.3 to 144.9     5.7
rx          9,633    235.8 to 253.5     139.2 to 153.7     17.7
replay      1,501    231.9 to 248.1     142.0 to 155.2     16.2
tx          3,213    235.1 to 249.7     139.3 to 154.8     14.6
SRAM clock  10       243.7 to 256.2     151.4 to 158.8     12.5
all         14,427   231.9 to 256.2     139.2 to 158.8     21.5
==========  =======  =================  =================  ==========

Insertion is at most 256 ps (limit 350 ps), and the skew over all
clk_core registers of all regions is 21.5 ps at SS and 16.0 ps at FF
(limit 80 ps). Sign-off's clocks check (--only, on the same layout)
passed: the port registers lie within 12.2 ps of the mean arrival
(limit 47 ps), and the largest clock-pin slew at TT is 36 ps (limit
60 ps). In shift mode the clk_aon registers see clk_scan 123 ps before
the mean (limit 250 ps), because their tree is short.
