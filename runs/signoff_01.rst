..
   ------------------------------------------------------------------
   signoff_01.rst    first whole sign-off run of the routed block
   ------------------------------------------------------------------

=====================================
Sign-off run 1: first full pass
=====================================

1 Run
=====

``make signoff`` rebuilt the block from the sources of the commit that
follows the bump sources and the via-stack bound, and ran the whole
sign-off in both modes at SS, TT and FF. The run took about 21 minutes
after a flow rebuild of about 6 minutes. It ended as follows.

::

    SIGNOFF FAIL toliman_fec (not signed off): 19 passed; failed: gatesim,
    equiv, rtl, structure, crossings, power, ir, parasitics, electrical,
    record; not applicable: frozen, antenna, rebuilt, levels, faults

2 Failures and their causes
===========================

Seven of the ten failures have one cause. The scan stitching named the
AND gate at the end of each chain and its output net alike
(``scan_out_gate_N``), and the netlist reader of the sign-off refused the
written Verilog:

::

    ERROR: Cannot add cell `\scan_out_gate_0' because a signal with the same
    name was already created at .../layout/final.v:18373.7-18373.22!

gatesim (final netlist), equiv, rtl, structure, crossings, power and ir
could therefore not run. parasitics missed the same 32 nets. The net is
now named ``scan_out_gated_N``.

The two others stand on their own:

- electrical: 27 pins of the scan_en tree are over the slew limit of
  320 ps at SS, the worst ``rebuffer54/A`` at 350 ps. The flow's timer
  holds scan_en constant in func mode and never sees these nets.
- record: runs/signoff.csv did not exist yet.

3 Figures
=========

Everything that could run passed, timing included. The main figures are
given in the following table.

==================================  =============================
Figure                              Value
==================================  =============================
setup slack, func SS / TT / FF      +65.9 / +182.1 / +237.0 ps
setup slack, shift SS               +850.3 ps
hold slack, func SS / TT / FF       +33.8 / +20.9 / +6.9 ps
hold slack, shift FF                +8.9 ps
clock latency (largest, SS)         351 ps (clk_scan in shift)
clk_core arrival, mean at SS        240 ps
clock slew at TT                    36.3 ps (limit 60)
drc violations                      0 (46,174 stock markers)
router violations                   0
placed cells                        65,867
synthesized cells                   52,785
die                                 276.48 x 172.80 um
core utilization at the end         54.5 %
coverage, lines and branches        100 % and 100 %
mutants caught                      93.3 % and 100 % (control)
bench                               17 of 17, 528.1 Mcw/s, 12 cycles
==================================  =============================

The DRC deck had found 238 markers on the via stacks of the grid
(M6.W.2 and V7.M7.EN.1) in a ``--only`` run before this one. Bounding the
stacks to four rows of cuts removed them all.
