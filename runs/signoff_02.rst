..
   ------------------------------------------------------------------
   signoff_02.rst    second whole sign-off run, after the netlist fix
   ------------------------------------------------------------------

=====================================
Sign-off run 2: netlist readable
=====================================

1 Run
=====

The gated scan output nets were renamed (runs/signoff_01.rst), the flow
was rebuilt from scan stitching on, and the whole sign-off ran again with
``--record``, which wrote runs/signoff.csv. It took about 26 minutes and
ended as follows.

::

    SIGNOFF FAIL toliman_fec (not signed off): 26 passed; failed: ir,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

gatesim, equiv, rtl, structure, crossings, power and parasitics, which
could not run before, now pass. Both misses are in signoff/pending.

2 Misses
========

::

    fail slew/func/SS: 27 pins over; worst rebuffer54/A 0.3501 ns (at most 0.32)
    fail drop/VDD: 6.05 % (at most 3), 42.4 mV at hold10875 (77.004, 146.07)
    fail drop/VSS: 8.4727 % (at most 3), 59.3 mV at hold10894 (237.492, 146.34)

The slew misses lie on the scan_en tree, which the flow's timer holds
constant in func mode. The worst drops lie in the channel rows at the
foot of the SRAM row, with the supply fed at the bump points of the
integration notes on M9. Their cause in the grid has not been diagnosed
yet, and the next pass starts there.

3 Figures
=========

The figures of the run are given in the following table, before and
after the fix.

==================================  ================  ================
Figure                              signoff_01        signoff_02
==================================  ================  ================
checks passed                       19                26
setup slack, func SS / TT / FF      +65.9/+182.1/     +65.9/+182.1/
                                    +237.0 ps         +237.0 ps
hold slack, func SS / FF            +33.8 / +6.9 ps   +33.8 / +6.9 ps
hold slack, shift FF                +8.9 ps           +8.9 ps
power at the workload               not run           138.9 mW
of it SRAM macros                   not run           89.0 mW
of it clock network                 not run           7.6 mW
static IR drop, VDD / VSS           not run           6.05 / 8.47 %
drc, router violations              0, 0              0, 0
gate simulation runs                12 of 13          24 of 24
==================================  ================  ================

The idle ratio and the per-region clock report were not run on this
layout.
