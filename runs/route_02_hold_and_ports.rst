..
   ------------------------------------------------------------------
   route_02_hold_and_ports.rst    port buffers and hold repair after the tree
   ------------------------------------------------------------------

==============================================
Route run 2: port buffers and hold
==============================================

1 Run
=====

flow/cts.tcl repairs the block after the tree in both modes at SS and
FF, with the port budgets counted from the mean clock arrival. The
figures of sections 2 and 3 come from the partial netlist of run 1, the
result from the full netlist.

2 Port buffers
==============

Of the signal ports of the placed block, 1,367 met logic directly: every
pcs_rx_data bit drove its input register, and outputs came straight from
their flops. Sign-off fails each port that switches in some mode and
meets anything but buffers or inverters, clk_scan too, which drives both
root muxes. The stage now puts a buffer at each such pin, and every
later stage that repairs puts back one that repair took out. At the end
of each stage no port is left without one.

3 Hold
======

After the tree, hold failed at these endpoints before repair, as the
following table gives.

==========================  =======  ==========  ===========
Endpoints                   Count    Worst SS    Worst FF
==========================  =======  ==========  ===========
tl_tx_data to in_data_q     631      -52.6 ps    -45.2 ps
pcs_rx_data to beat_data    619      -31.6 ps    -24.0 ps
scan chains (SI)            186      met         -23.7 ps
SRAM address and controls   60       met         -9.8 ps
==========================  =======  ==========  ===========

The inputs fail because their minimum delay of 0 counts from the mean
arrival, while the capturing flop gets the late derate, the 10 ps
uncertainty and its own hold time. This follows from the port budgets
and is padded.

With the plain buffers only, hold repair added 5,236 cells. The HB delay
cells, which the common settings bar with the other weak cells, are let
in for hold repair alone, and it then added 2,825 cells. Their weak drive
left 11 nets over the 320 ps slew limit where one cell drives the write
data pins of both SRAMs of a channel (375 ps at hold10667), so
repair_design follows each hold repair.

A first try measured -453 ps of hold at scan_in in shift mode. The
shift constraints had been read before the mode had its scenes, so the
mean arrival was not found and the inputs counted from the ideal clock.
The session now defines the scenes of a mode before it reads the
constraints.

4 Result
========

The slack at the end of each stage on the full netlist is given in the following
table, in ps (global route stage on its estimates, later stages on
extracted wires).

=============  ==========  ==========  ==========  ==========
Stage          func SS     func FF     func SS     func FF
               setup       setup       hold        hold
=============  ==========  ==========  ==========  ==========
cts            18.5        212.3       13.2        3.1
global_route   35.0        225.5       26.7        8.7
routed         47.3        235.5       23.9        1.8
eco            47.6        235.4       30.8        10.1
=============  ==========  ==========  ==========  ==========

Shift mode is met by over 800 ps of setup and 11.3 ps of hold at FF.
The ECO round added hold cells where FF hold was under its 10 ps margin
(2,059 cells new or resized, 3,977 nets routed again, no router
violation). Sign-off (--only slack,electrical) read 44.4 ps of setup at
SS and 8.7 ps of hold at FF, within 3.2 ps and 1.4 ps of the flow.
