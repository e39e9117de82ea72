..
   ------------------------------------------------------------------
   synth_trial.rst    trial synthesis of toliman_fec at 941 ps
   ------------------------------------------------------------------

=====================================
Trial synthesis of toliman_fec
=====================================

1 Run
=====

The full block was synthesized flat from the RTL of the decoder and link
units, with BEAT_SYMBOLS = 64, against constraints/func.sdc at the slow
corner (SS, 0.63 V, 100 C). RVT, LVT and SLVT cells were allowed, and
every flop without a rising-edge scan twin was barred. Registers keep
their RTL names and polarity. Synthesis aims at a late derate of 10%,
5% above the sign-off derate, to leave room for placement and routing.
All slacks below are timed at the sign-off derate of 5%, with ideal
clocks and wire loads by fan-out, before any repair. The run takes
about 13 s on 4 threads (``make synth``).

2 Size
======

The netlist contains 52,323 cells and 14,423 flops in 22,058 um2, of
which the ten SRAMs take 13,760 um2. The cell classes are given below.

==================  ========
Class               Cells
==================  ========
Logic               27,960
Inverters            9,858
Buffers                 68
Flops               14,423
Clock gates              3
Tie cells                1
SRAMs                   10
==================  ========

Of the standard cells, 92.9% are RVT, 5.3% LVT and 1.8% SLVT, against
the limit of 35% SLVT. The area of each unit is compared with the plan
in the following table. Cells that synthesis places between units are
not counted in a unit: 2,815 at the top level (129 um2, nearly all flop
output inverters) and 3,087 shared by the decoder units (305 um2).

==================  =======  ========  ======  =========  ==========
Unit                Cells    Planned   Flops   Planned    Area (um2)
==================  =======  ========  ======  =========  ==========
rx_input                649     1,000     644        660       188.2
syndrome              3,702     8,000     124         80       617.7
crc_check             6,608     9,000     416        100     1,009.8
solver                6,831     9,000     627        500       836.8
delay_line            5,760     7,200   5,760      7,040     1,679.6
corrector             3,340     3,500     644          0       471.8
seq_check             4,404     1,200   1,417        700       662.7
replay_ctrl             510     1,000      97        150        69.5
replay_store          2,759     2,500   1,404      1,300       549.7
tx_mux               11,613     1,500   3,213        660     1,738.9
config, gate, pm        245       600      77        250        39.1
==================  =======  ========  ======  =========  ==========

The replay_store area leaves out its SRAMs. The flop count is 25% above
the plan, mostly because tx_mux holds a four-entry queue of 640-bit
beats behind its output register and seq_check registers each tl_rx
beat twice. The standard-cell area of 8,298 um2 is 6% above the 7,800
um2 of the floorplan estimate, before scan flops are swapped in.

3 Timing
========

Every path meets 941 ps at SS. The worst setup slack is +14.9 ps and
the total negative slack is 0. Synthesis' own layout estimate, at the
10% derate it builds for, meets the clock with 2 ps to spare. The
worst end of each register group is listed below.

=========  =====================================  ===================================
Slack ps   End                                    Start
=========  =====================================  ===================================
  14.9     u_decoder.u_syndrome.partial_q         u_decoder.u_rx_input.beat_data
  19.4     u_replay_ctrl.timer_q                  u_replay_ctrl.oldest_q
  21.7     u_replay_ctrl.read_seq_q               u_replay_ctrl.next_q
  24.2     u_replay_ctrl.oldest_q                 u_replay_ctrl.oldest_q
  27.5     u_replay_ctrl.request_q                u_replay_ctrl.timer_q
  29.0     u_decoder.u_crc_check.low_q            u_decoder.u_rx_input.beat_data
  39.6     u_gate_ctrl.idle_left                  u_tx_mux.read_pointer
  49.7     u_seq_check.ack_seq_q                  u_seq_check.expected_q
=========  =====================================  ===================================

The worst path is a stage-2 partial syndrome, a parity tree over the
received beat:

.. code-block:: text

   104.6   104.6 v  13  u_decoder/u_rx_input/beat_data[209]/CLK -> QN (DFFHQNx1_L)
    81.7   518.4 v   2  u_decoder/u_syndrome/_05584_/A3 -> Y (AO32x1_R)
    82.8   664.2 v   1  u_decoder/u_syndrome/_05591_/A -> SN (FAx1_R)
    27.9   870.1 ^   1  u_decoder/u_syndrome/_05659_/B -> Y (XNOR2x2_SL)
           885.1        required
            14.9        slack (met)

The port paths have at least 32 ps (tl_tx_data into the configuration
registers), and the outputs at least 243 ps. The three regional clock
gate enables have 408 ps, after 300 ps are taken off for the clock
insertion delay that the enables lose at the clock root.

4 Beat width
============

BEAT_SYMBOLS stays at 64. The RTL implements only 64, and the 64-symbol
decoder meets the clock in synthesis with its worst stage at +14.9 ps.
A 48-symbol beat would need three beats a codeword and a schedule that
still meets 12 cycles under back-to-back codewords, and it was not
tried.

5 Findings and fixes
====================

The first decoder alone, at the sign-off derate, missed by 36.5 ps in
stage 5, where ``inverse_n1_square_5`` took the square of a 1,024-entry
inverse table in the same cycle, and each bit of ``n1_4``, ``d_4`` and
``s0_4`` drove about 110 table inputs. Three changes followed. Synthesis
now builds for the 10% derate. The solver splits the table addresses
into registered high and low parts. The delay line stores every other
stage inverted, because the kit's flops have only an inverted output
and a same-polarity line needs an inverter between stages. The decoder
probes before and after are compared below.

======================================  =======  =====  ==========
Decoder run                             Cells    Flops  Worst (ps)
======================================  =======  =====  ==========
First RTL, built at the 5% derate        35,597  7,931       -36.5
First RTL, built at the 10% derate       35,353  7,931       +29.1
Split table addresses                    35,408  8,215       +85.6
Delay line of alternating polarity       30,878  8,215       +87.5
======================================  =======  =====  ==========

A build of the full block at high effort gave 48,285 cells but left
seq_check 40 ps short (``ack_seq_q`` from ``expected_q``), so the block
is built at medium effort.

6 Checks and open items
=======================

The equivalence check proves the netlist equal to the RTL with scan_en
held low and scan_out left out (``make equivalence``, 14 s). The sign-off
RTL check, run on this netlist in place of a layout, proves all 1,327
outputs and 14,232 of 14,424 register next states, and the other 192
compare points (in the CRC check's ``advanced_q``) show no difference
in 64 random runs of 20,000 cycles. The early sign-off run on the
netlist passes its constraint checks in both modes, and the crossing
check finds the five expected crossings: the two resets into their
reset synchronizers and three single-bit levels between clk_core and
clk_aon. The only warnings of the run are on scan_mode, which reaches
the clocks through both arms of the root muxes and is static in use.

Hold, clock tree latency, wire delay after placement and the cost of
the scan flops are not judged by synthesis. The slack of 15 to 30 ps at
stage 2 and in replay_ctrl is the first place to look if placement
misses the clock.
