..
   ------------------------------------------------------------------
   route_04_scan_en_eco.rst    slew repair of the scan_en tree in the ECO
   ------------------------------------------------------------------

==========================================
Route run 4: scan_en tree repaired in ECO
==========================================

1 Cause
=======

Sign-off run 2 found 27 pins over the 320 ps slew limit at SS, and the
layout of ir_01 found 39, up to 371 ps (``rebuffer111/A``). All lie on
the scan_en tree: an INVx1 (``rebuffer53``) that timing-driven global
placement had put in the tree drove nine inverters over about 45 um of
wire. Both modes hold scan_en constant by case analysis, so the flow's
timer gives no slew on that tree after placement, and no later repair
saw it. A slew margin of 20% on placement's repair_design, tried in the
ir_01 layout, did not reach it, since the tree is built before that
step, and was taken out again.

2 Change
========

flow/eco.tcl lifts func mode's case analysis on scan_en while it counts
slew and capacitance misses and while repair_design runs (with a slew
margin of 10%), and sets it again for the timing repairs. The ECO ran
two rounds: the first repaired one scan_en net and hold below the 10 ps
margin (1,594 hold buffers, 69 cells resized), the second 4 hold
endpoints (130 buffers).

3 Result
========

Flow, after the ECO (build/pnr/reports/final.txt):

::

    scene        setup/ps    setup tns    hold/ps     hold tns
    func_ff         232.9          0.0       10.1          0.0
    func_ss          28.1          0.0       32.4          0.0
    shift_ff        898.8          0.0       10.1          0.0
    shift_ss        848.0          0.0       32.4          0.0

``signoff run --only electrical,slack --out build/signoff/try_el2``:

::

    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row ...: remove the row
    PASS  slack        36 of 36 items passed
    figures: period_ns=0.941 setup_slack_ns=0.027513 hold_slack_ns=0.003297

Every slew item passed; the only failure was the pending row, which was
then removed. Hold at FF reads 3.3 ps at sign-off against 10.1 ps in the
flow. The flow reads one SPEF for both corners, which the closing notes
of the sign-off command name as a cause of such a gap; it was not
changed in this pass.
