..
   ------------------------------------------------------------------
   eco_01_release_1_1.rst    functional ECO of release 1.1
   ------------------------------------------------------------------

=====================================
ECO 1: release 1.1 on the 1.0 layout
=====================================

1 Patch
=======

Release 1.1 fixes finding E1 in seq_check (``end_wait`` gated by
``init_retry``) and the assertion of E2, by an ECO on the routed
database of release 1.0, which ``make base`` rebuilt from commit 593b6ab
with 8 threads. The patched RTL was synthesized again (52,837 cells against 50,111 for
release 1.0, with 3,074 more inverters from a different mapping),
and the equivalence check of the 1.0 netlist against the patched RTL
named 14 end points whose next state differs, which are exactly the
registers that the RTL change reaches.

::

    u_seq_check.waiting_q, u_seq_check.nak_sent_q,
    u_seq_check.expected_q[0] to u_seq_check.expected_q[11]

The check ended INCONCLUSIVE (exit 2) after 12 minutes with 4 threads,
with 0 points undecided, because it could not relate the registers that
differ. The new synthesis is not structurally close to the old one.
5,395 of the 32,916 end points had cones of another structure, so the
cones of the 14 registers were copied whole (164 cells) down to
registers, macros and ports.

The patch stage (flow/eco_patch.tcl) gave the figures of the following
table, read from build/eco/pnr/reports/patch_cells.txt and from the
frozen check of sign-off.

==================================  =========
Figure                              Value
==================================  =========
cells copied from the new netlist   164
cells added by repair of the patch  5
gates removed (no reader left)      74
spare cells                         648
nets routed again (patch stage)     339
cells added (sign-off frozen)       817
cells removed                       74
cells resized                       0
cells moved                         0
nets rerouted (sign-off frozen)     459
router violations after the patch   0
==================================  =========

The two repair passes of the flow (at FF, then at SS and FF) found no
miss and made no change. The flow's timing of the final database equals
that of release 1.0 within 0.1 ps: setup func SS +64.2 ps (64.1), hold
func FF +10.1 ps (10.1), shift FF +11.0 ps (11.0).

2 Spare cells
=============

Twelve groups of 54 cells (plan, section 7.3) were placed after
legalization as the following table gives, in um from the die's
south-west corner, by the lower-left corners of their cells. No point of
the standard-cell area lies more than 51.7 um from a group's mean
position (at 271.5, 2.2).

=========  ===============  ===============  =============
Group      x                y                farthest cell
=========  ===============  ===============  =============
channel0   25.3 to 36.2     122.6 to 131.8   7.0
channel1   78.8 to 89.3     122.6 to 131.8   7.0
channel2   132.1 to 142.8   122.3 to 132.0   7.2
channel3   185.7 to 196.3   122.6 to 131.8   6.9
channel4   239.1 to 249.8   122.6 to 132.0   7.1
band0      44.0 to 54.5     21.6 to 30.5     6.9
band1      131.9 to 142.8   21.3 to 31.6     7.0
band2      220.5 to 231.0   21.6 to 30.5     6.9
band3      44.0 to 54.5     55.4 to 64.8     7.2
band4      131.7 to 142.8   54.8 to 65.1     7.5
band5      220.4 to 231.0   54.8 to 64.5     6.9
west       11.2 to 23.9     81.8 to 91.0     9.1
=========  ===============  ===============  =============

3 Failed attempts
=================

The first sign-off attempt on the ECO layout could not read its netlist,
because the tie cell of each spare group and its net had the same name.
The net is now ``spare_GROUP_low``.

The second failed equiv: "14 of 14440 registers' next states differ from
the synthesised netlist". The cone copy then reused a net of the routed
database wherever the old netlist held a gate of the same name and
function above it. Repair in release 1.0 had rebuffered some nets with
inverters and kept the old gate names on the new functions, so four
inputs of the copied cones (answer-number bits 0 and 10, request-tag bits
1 and 2) read the complement. The copy now reuses no gate, only
registers, macros and ports.

The same attempt also failed the frozen placement item: 67 start cells
had been moved or added to, because repair of the patch ran on
placement estimates over the whole block and buffered port, scan-in and
gate-enable nets. Every start cell and net is now held while the patch
is repaired, and every start cell is locked during legalization, so
only the 5 repair cells of the patch are added.

4 Left as found
===============

- The list of changed end points comes from an inconclusive equivalence
  run, which shows each point to differ but does not prove the others
  equal. That no other point changed is proved only afterwards, by
  sign-off's equiv on the routed ECO layout.
- No own check compares the patched database with the new netlist
  before routing; the comparison is sign-off's equiv.
