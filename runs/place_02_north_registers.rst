..
   ------------------------------------------------------------------
   place_02_north_registers.rst    north port registers held in channels
   ------------------------------------------------------------------

==============================================
Placement run 2: north port registers
==============================================

1 Run
=====

The whole flow (``make place``) ran on the netlist of run 1 with
constraints/func.sdc at SS: timing-driven global placement, scan
stitching, repair_design, repair_timing, detailed placement. Clocks are
ideal, and scan flops, clock gates, the 5% derates and 28 ps of setup
uncertainty are in.

2 First placement
=================

The first placement met timing, with a WNS of +60.3 ps and no failing
endpoint. The registers of the north ports, however, were not where the
design review (finding R5) puts them. The tl_rx output registers followed
their data from the south band: none of slice 4's 128 stood in its
channel and only 11 of slice 0's, and their mean height was 104 to 121 um
in channels that run from 86.6 to 170.6 um. The control outputs
(tl_tx_ready, tl_tx_open, tl_tx_seq, tl_ack_*) were registered in channel 1
(x 79 to 89 um), 40 to 60 um west of their pins over channel 2. The worst
north output path in place_worst.txt was:

::

    tl_rx_out   90.0 ps  u_seq_check.g_slice[0].rx_data_q[109]/QN -> tl_rx_data[109]

3 Cause and fix
===============

Timing-driven placement weighs nets by slack alone. The output paths had
slack, so nothing held the registers next to their pins, and the long wire
over the SRAM row that R5 removes came back. The floorplan alone does not
place registers.

The global placement stage now traces each north port through buffers and
inverters to its registers and puts them into an inclusive region at the
north end of the slice's channel, 24 um deep. Slice k gets the registers
of tl_tx_data and tl_rx_data bits 128k to 128k+127 (256 each), and the
middle channel also those of the 31 control ports (287). Other cells may
still use the regions.

4 Result
========

The figures before and after the regions are given in the following
table.

===================================  ==============  ==============
Figure                               Before          After
===================================  ==============  ==============
WNS / TNS after placement, SS        +60.3 / 0 ps    +69.4 / 0 ps
WNS after global placement           -104.7 ps       -16.1 ps
Worst tl_rx output path              90.0 ps         130.2 ps
Worst north control output path      150.6 ps        227.2 ps
Worst north input path               74.5 ps         102.2 ps
tl_rx registers in their channel     11, 109, 108,   128 in each
                                     94, 0 of 128
Control registers, x                 79 to 89 um     130 to 138 um
Placed standard cells                58,490          59,173
===================================  ==============  ==============

The worst paths after the fix are the stage 2 trees of the decoder, as
the following excerpt of place_worst.txt shows (slack in ps, cells on the
path, logic levels without buffers and inverters):

::

    clk_core   69.4  11   9  u_decoder.u_rx_input.beat_data[129] -> u_decoder.u_syndrome.partial_q[24]
    clk_core   70.3  12   9  u_decoder.u_rx_input.beat_data[319] -> u_decoder.u_crc_check.low_q[14]
    clk_core   71.1  10   8  u_decoder.u_rx_input.beat_data[348] -> u_decoder.u_syndrome.partial_q[21]
    clk_core   78.9  14  11  u_decoder.u_syndrome.syndromes[28] -> u_decoder.u_solver.table_low_4[49]

About 300 ps of the 800 ps on the worst path pass before the XOR tree
starts: each input register bit drives 13 loads, which repair splits with
an inverter and a buffer, and a shared AO32 term feeds both trees. That is
for the RTL and synthesis, not for placement.

The floorplan check passes 34 of 34 items, and ``signoff run --early`` on
the placed DEF passes taps (59,173 of 59,173 cells), sdc, constrained and
exceptions.

5 Not checked
=============

Hold (-8.8 ps at the input ports with ideal clocks), the clock tree and
routing come in later stages. A global-route probe outside the flow gave
+36.2 ps with no overflowed edge, which is about the margin that the tree
has to keep.
