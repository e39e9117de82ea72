..
   ------------------------------------------------------------------
   place_03_ports_by_name.rst    pin groups by port name, latest netlist
   ------------------------------------------------------------------

==============================================
Placement run 3: pin groups by port name
==============================================

1 Run
=====

The flow ran on the next netlist from synthesis (52,323 cells, 14,423
registers, sha256 6ba6e566), whose interface has gained ``tl_ack_tag``
(12 outputs beside ``tl_ack_seq``). The run is otherwise that of run 2.

2 Fault
=======

The floorplan stage named the control ports of each edge in lists, and
``tl_ack_tag`` was in none. place_pins therefore put its pins where wire
length led, and the floorplan check failed:

::

    FAIL  ports accounted for                    0 missing, 12 unknown
    floorplan: 33 passed, 1 failed

3 Fix
=====

The pins are now grouped by name. The data buses go to their slices, every
other ``tl_*`` port goes over the middle channel, every other ``pcs_*``
port to the south centre, clk_core to the south edge centre and all other
ports to the west edge below the SRAM row. The north port registers are
found the same way, so the middle channel's region now holds 299 registers
(256 data and 43 control). The floorplan check classes the ports by the
same rules, and still reports a port that fits none of them.

4 Result
========

The figures of the run are given in the following table.

=====================================  =========================
Figure                                 Value
=====================================  =========================
Core                                   267.030 x 168.480 um
Starting utilization                   52.00 %
WNS / TNS after placement, SS          +59.3 ps / 0
WNS after global placement             -171.9 ps
WNS on global routes (probe)           +10.5 ps, no overflow
Hold WNS, ideal clocks                 -11.2 ps
Placed cells                           57,596, besides 5,335 taps
SLVT cells                             883 (1.5 %)
scan_en tree                           812 cells, fanout 49 at most
Floorplan check                        34 of 34
=====================================  =========================

The worst paths, from place_worst.txt (slack in ps, cells, logic levels),
are the stage 2 trees of the decoder and the decoder's valid into the
idle counter of the gate control:

::

    clk_core   59.3  11   9  u_decoder.u_rx_input.beat_data[502] -> u_decoder.u_crc_check.low_q[23]
    clk_core   59.4  12   9  u_decoder.u_rx_input.beat_data[596] -> u_decoder.u_syndrome.partial_q[27]
    clk_core   61.9  12   6  u_decoder.u_solver.solver_valid -> u_gate_ctrl.idle_left[13]
    clk_core   83.0   8   6  tl_tx_valid (port) -> u_replay_ctrl.seq_q[10]

5 Not checked
=============

The global-route probe leaves the stage 2 trees 10.5 ps, which the clock
tree and detailed routing may well use up. That margin is for the RTL and
synthesis to widen. Hold, the tree and routing are later stages.
