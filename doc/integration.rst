..
   ------------------------------------------------------------------
   integration.rst    Toliman-FEC notes for chip integration
   ------------------------------------------------------------------

=====================================
Toliman-FEC integration notes
=====================================

1 Block
=======

``toliman_fec`` is one hardened block that terminates one x2 link. The chip
carries 72 copies, four for each of its 18 ports. The block is delivered as
GDS, LEF, Liberty timing views for the func and shift modes at the slow and
fast corners, the final netlist, SPEF and the sign-off SDC of each mode.
The views are built by ``make views`` from the committed sources.

2 Clocks
========

The clocks enter the block as the following table gives.

=========  =================  ===================================================
Clock      Pin location       Requirement on the chip
=========  =================  ===================================================
clk_core   south edge centre  1.0625 GHz from the link PLL, the PCS word clock.
                              The PCS beats on pcs_rx and pcs_tx and the
                              transaction-layer beats are synchronous to it.
clk_aon    west edge          100 MHz from the reference oscillator,
                              asynchronous to clk_core.
clk_scan   west edge          200 MHz from the tester, used only while
                              scan_mode is high.
=========  =================  ===================================================

The clk_core insertion delay inside the block is at most 350 ps and the
skew across every register of every region at most 80 ps. The PCS and
transaction-layer budgets (330 ps and 470 ps of outside delay) count from
the mean clock arrival at the block's port registers, so the chip's clock
tree must deliver clk_core to the PCS and the transaction layer with the
block's measured latency, which the clock report gives per region.

3 Resets
========

Both resets are asynchronous and active low, and each is synchronized
inside the block. The sequence at power-up is:

1. Hold ``rst_core_n`` and ``rst_aon_n`` low together with both clocks
   running, for at least 2,048 cycles of clk_core (1.93 us).
2. Release them in either order. The core leaves reset at the third rising
   edge of clk_core after ``rst_core_n`` rises.
3. The block then raises an initialization request on ``tl_ack``, which the
   local transmit path must send as an initialization flit.

Either domain can be reset alone, for at least 16 cycles of clk_core or 4
cycles of clk_aon. The effect on the other domain is given in the
specification, section 6.4. Both domains can be reset together at any
time, also while the far end of the link runs, for the same 2,048 cycles
as at power-up. That length lets every answer to an initialization
request from before the reset arrive during it, because the reset
restarts the request tags (specification, section 4.4).

4 Link initialization
=====================

After every reset of clk_core's domain the block waits for
initialization. It asks the local transmit path for an initialization
request flit, repeats the request every retry timeout until the far end
answers, and keeps ``tl_tx_open`` low meanwhile. The transmit path must
therefore be able to send control flits while ``tl_tx_open`` is low. Flits
in flight at the reset are lost and are resent by the far end from its
window. The rules are in the specification, section 4.4.

The block coalesces its ACKs. One ACK on ``tl_ack`` covers up to 16
flits, and it can come up to 64 cycles after the first of them. The
transaction layer sends each acknowledgment flit as it leaves ``tl_ack``,
in order and before its next sequenced codeword, and may replace a waiting
ACK by a newer one. The far end's retry timeout must allow for the delay.
It must exceed about 1,170 cycles, which the reset value of 2,048 cycles
does (specification, section 4.3).

5 Scan
======

The block has 32 scan chains between ``scan_in[i]`` and ``scan_out[i]``,
each of at most 600 flops. The clk_aon registers are on chains of their
own. Chains contain inverting scan flops, and the chain list in
``build/pnr/scan_chains.txt`` gives the inversion count of each chain.
``scan_mode`` must be static in functional use, and ``scan_en`` is
also the test enable of the regional clock gates.

6 Supply
========

The block is fed on M9 from VDD and VSS bumps on a 50 um grid for each
rail, the two rails staggered by 25 um. The static IR-drop budget of 3% of
the supply, counting 6 mW in each SRAM, is taken by the block alone, since
it has no lower level. A chip that adds its own drop above M9 must take
it from that budget.

The block assumes that the first VDD bump sits 12.5 um in from the
south-west corner of the die, and that each bump lands on a square pad
of at least 16 um that joins every M9 strap of its rail beneath it. The
M9 straps of each rail are 1.6 um wide and 5.4 um apart, so every pad
meets at least two of them wherever the grid falls. The sign-off
configuration feeds each pad as a column of points along each such
strap over the pad's length; ``scripts/bump_sources.py`` writes those
points from the final layout and checks them against the configuration.

7 Physical
==========

The outline is 1.6:1, wide east-west. The SRAM row lies along the north
edge, the PCS pins on the south edge grouped by 128-bit slice, the
transaction-layer pins on the north edge grouped by the same slices, and
the sideband, scan, reset and slow clock pins on the west edge. Signals
route on M1 to M7, and M8 and M9 carry the supply mesh only.
