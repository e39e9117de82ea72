..
   ------------------------------------------------------------------
   route_05_parasitics_and_fast_eco.rst    hold at FF brought to sign-off's
   ------------------------------------------------------------------

==============================================
Route run 5: flow hold at FF equal to sign-off
==============================================

1 Cause
=======

On the layout of sign-off run 3 the flow gave +10.1 ps of hold at FF and
sign-off +3.3 ps. Reading the parasitics for each corner by name
(``read_spef -corner``) left the flow at 10.1 ps, so the split of the
file between corners was not the cause. The worst path
(``u_seq_check.g_slice[0].rx_data_q[127]`` to the scan input of
``u_store.g_slice[0].in_data_q[25]``) showed the difference in one clock
buffer stage of the capture tree, 37.4 ps in the flow against 42.7 ps at
sign-off, with the same load. Two causes were found, one after the
other.

- The router's extraction gives every via a resistance of zero. The
  sign-off extraction sets the cut layers' resistance first, and its
  SPEF has 8.2 ohm segments for the V6 and V7 cuts of the clock trunk.
  The same flow session that read 10.1 ps with its own SPEF read 3.7 ps
  with sign-off's. Extraction with ``-lef_res`` changed nothing
  (10.3 ps).
- With the first cause mended, the first layout of the new RTL read
  11.1 ps in the flow and 5.5 ps at sign-off, now on input paths
  (``tl_tx_data[194]`` to ``u_store.g_slice[1].in_data_q[66]``). The
  port budgets count from a reference register that the constraints pick
  nearest the mean clock arrival. With SS and FF loaded together the
  pick is the pin nearest the mean at both corners (an SRAM clock pin at
  151.3 ps at FF), and sign-off, with FF alone, picks a register at
  139.1 ps. Input hold at FF was therefore read 12 ps too well.

2 Change
========

- flow/extract.tcl extracts the routed DEF in OpenROAD with the cuts'
  resistance (the values of the kit's wire estimates), and the ECO and
  final stages read the result for every scene by name.
- The ECO runs twice: first in a session that holds FF alone, which sees
  sign-off's reference register, then in the session of SS and FF, which
  repairs the slew at SS of the hold buffers of the first pass. A run with
  the passes in the other order left 8 pins over the slew limit at SS
  (``hold11067/A`` at 404 ps).
- The ECO also routes again any net in which check_wiring finds a fault.
  The first layout of the new RTL had a ring on ``net342`` (M2).
- The floorplan keeps the frozen core of 4,953 sites by 624 rows. The new
  netlist asked for 4,957 sites, which kept the die but widened the core
  by 0.216 um and would have moved the grid against the bump sources.

3 Result
========

The flow's figures after the final stage (build/pnr/reports/final.txt)
and ``signoff run --only slack,electrical`` on the same layout
(out folder build/signoff/r6_slack3) are given in the following table,
in ps.

=========================  ==========  ==========  ==========  ==========
Figure                     Flow,       Sign-off,   Flow, new   Sign-off,
                           signoff_03  signoff_03  layout      new layout
=========================  ==========  ==========  ==========  ==========
setup, func SS             +28.1       +27.5       +71.1       +71.5
hold, func FF              +10.1       +3.3        +10.0       +9.4
hold, shift FF             +10.1       +3.3        +10.2       +9.9
hold, func SS              +32.4       +32.1       +36.0       +36.0
=========================  ==========  ==========  ==========  ==========

::

    PASS  electrical   13 of 13 items passed, 316 s
    PASS  slack        36 of 36 items passed, 273 s
    figures: period_ns=0.941 setup_slack_ns=0.071467 hold_slack_ns=0.009446

The flow's 10 ps hold margin now stands at sign-off within 0.6 ps. The
first pass added 2,404 hold buffers in its two rounds and the second 39,
where the ECO of sign-off run 3 added 1,724. The final report still reads both
corners in one session, so its FF figure is the two-corner one.
