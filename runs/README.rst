..
   ------------------------------------------------------------------
   README.rst    table of the flow runs of toliman_fec
   ------------------------------------------------------------------

=====================================
Toliman-FEC flow runs
=====================================

1 Runs
======

Every flow run that decided something has a record in this folder. The
following table gives the stage each reached and its main figures. Setup
is the worst slack of func mode at SS, hold the worst of func mode at FF
(ideal clocks before the clock tree), both in ps. Overflow counts
global-route edges over capacity and DRC the markers of the router's own
check, or of the sign-off deck where it says so. Area is the standard-cell
and SRAM area in um2. A dash marks a figure that the run did not produce.

=========================  ==============  =======  =====  ======  ========  ===========  ========
Record                     Stage reached   Setup    TNS    Hold    Overflow  DRC          Area
=========================  ==============  =======  =====  ======  ========  ===========  ========
synth_trial                synthesis       +14.9    0      -       -         -            22,058
place_01_outline_grid      power grid      -        -      -       -         -            23,434
place_02_north_registers   placement       +69.4    0      -8.8    -         -            -
place_03_ports_by_name     placement       +59.3    0      -11.2   0, probe  -            23,988
route_01_clock_tree        clock tree      +18.5    0      +3.1    -         -            -
route_03_global_route      global route    +35.0    0      +8.7    394 to 0  -            -
route_02_hold_and_ports    final (ECO)     +47.6    0      +10.1   0         0 (router)   -
signoff_01                 sign-off run    +65.9    0      +6.9    0         0            24,420
signoff_02                 sign-off run    +65.9    0      +6.9    0         0            24,420
ir_01_grid                 final (ECO)     +58.7    0      +10.8   0         0 (router)   24,576
route_04_scan_en_eco       final (ECO)     +28.1    0      +10.1   0         0 (router)   24,579
signoff_03                 sign-off run    +27.5    0      +3.3    0         0            24,579
clock_01_skew_trace        (trace)         -        -      -       -         -            -
route_05 (first layout)    final (ECO)     +65.7    0      +11.1   0         0 (router)   24,552
route_05 (FF pass)         final (ECO)     +71.1    0      +10.0   0         0 (router)   -
route_06_config_capture    final (ECO)     +64.1    0      +10.1   3         0 (router)   24,712
views_01_timing_models     views           -        -      -       -         -            -
signoff_04                 sign-off run    +66.1    0      +10.6   3         0            24,712
release_01                 release run     +66.1    0      +10.6   3         0            24,712
bench_01_answer_at_repeat  bench           -        -      -       -         -            -
eco_01_release_1_1         final (ECO)     +64.2    0      +10.1   -         0 (router)   24,788
signoff_05                 sign-off run    +66.3    0      +10.6   -         0            24,788
release_02                 release run     +66.3    0      +10.6   -         0            24,788
route_07 (B, 1.1 RTL)      final (ECO)     +53.2    0      +10.2   0         0 (router)   24,677
route_07 (C, gated RTL)    final (ECO)     +60.7    0      +10.3   0         0 (router)   24,974
power_01_cell_power        power runs      -        -      -       -         -            -
signoff_06                 sign-off run    +53.9    0      +10.5   0         0            25,029
release_03                 release run     +53.9    0      +10.5   0         0            25,029
bench_02_clock_phase       bench           -        -      -       -         -            -
signoff_07                 sign-off run    +53.9    0      +10.5   0         0            25,029
release_04                 release run     +53.9    0      +10.5   0         0            25,029
function_1200mhz_01        function        -        -      -       -         -            -
signoff_08                 sign-off run    +53.9    0      +10.5   0         0            25,029
release_05                 release run     +53.9    0      +10.5   0         0            25,029
route_08 (1.2.1 at 0.833)  timing run      -21.2    -251   +10.5   -         -            25,029
route_08 (1.3 layout)      final (ECO)     +34.4    0      +10.7   0         0 (router)   24,821
signoff_09 (1.0625 GHz)    sign-off run    +88.4    0      +10.7   0         0            24,821
signoff_09 (1.2 GHz)       sign-off run    +34.4    0      +10.7   0         0            24,821
release_06 (1.0625 GHz)    release run     +88.4    0      +10.7   0         0            24,821
release_06 (1.2 GHz)       release run     +34.4    0      +10.7   0         0            24,821
signoff_10 (1.0625 GHz)    sign-off run    +75.7    0      +9.7    0         0            24,916
signoff_10 (1.2 GHz)       sign-off run    +21.7    0      +9.7    0         0            24,916
release_07 (1.0625 GHz)    release run     +75.7    0      +9.7    0         0            24,916
release_07 (1.2 GHz)       release run     +21.7    0      +9.7    0         0            24,916
signoff_11 (1.0625 GHz)    sign-off run    +94.1    0      +10.2   0         0            24,906
signoff_11 (1.2 GHz)       sign-off run    +40.1    0      +10.2   0         0            24,906
release_08 (1.0625 GHz)    release run     +94.1    0      +10.2   0         0            24,906
release_08 (1.2 GHz)       release run     +40.1    0      +10.2   0         0            24,906
=========================  ==============  =======  =====  ======  ========  ===========  ========

The records ``route_02`` and ``route_03`` describe one sequence of runs,
the hold and port repair after the clock tree and the global route that
follows it. The first sign-off deck on the routed block of
``route_02`` found 194 markers of M6.W.2 and 44 of V7.M7.EN.1, all on the
pads of the M5 to M8 via stacks of the power grid. The grid now bounds
the rows of those stacks, and ``signoff_01`` is the first whole run.
``signoff_02`` follows the renamed scan output nets and leaves the
scan_en slew and the IR drop as its only misses. ``ir_01_grid`` gives
the top mesh the pitch of M5 and M6 and feeds each bump under its pad,
and ``route_04_scan_en_eco`` repairs the scan_en tree in the ECO; the
figures of both are the flow's, and their records give sign-off's on
the same layouts. The area column of these two rows and of ``signoff_03`` is the flow's
design area. ``signoff_03`` is the first whole run that passes.

``route_05`` brings the flow's hold at FF to sign-off's, first by an
extraction that counts the vias and then by an ECO pass with FF alone.
Its rows give the flow's figures of the first layout of the new RTL and
of the layout after the FF pass. ``route_06`` moves the configuration
load off the north pins. Its layout, rebuilt from a clean checkout, is
the one that ``signoff_04`` and ``release_01`` judge, and its overflow
column gives the global route's 3 tracks over on 3 edges, which
detailed routing resolved. ``views_01`` checks the timing models against
flat timing, and ``clock_01`` traces sign-off's clock_skew_ns.

Release 1.1 starts at ``bench_01``, which shows the initialization fault
E1 on release 1.0 and its cases passing on release 1.1. ``eco_01`` is the
functional ECO on the routed database of release 1.0, whose figures are
the flow's, and ``signoff_05`` and ``release_02`` judge its layout from a
clean checkout. The ECO routes only the changed nets, so it has no
global-route overflow of its own.

Release 1.2 starts at ``route_07``, which lays out release 1.1's RTL and
the gated RTL with the flow of release 1.2 (spares, frozen pins from the
routed layout of release 1.0). ``power_01`` gives the standard-cell power
of each step by class and by unit. ``signoff_06`` and ``release_03``
judge the layout of commit bb4591d from a clean checkout; their area is
sign-off's standard-cell area plus that of the ten SRAMs (10,984 and
14,045 um2), and their overflow column is the global route's of that
build.

Release 1.2.1 keeps the layout of release 1.2 and changes the sign-off
testbench. ``bench_02`` shows finding B1 at other clock periods and
clk_aon phases. ``signoff_07``, ``release_04`` and
``function_1200mhz_01`` judge the clean checkout of commit 5cd0069,
whose ``make signoff`` stopped at the clock report. ``signoff_08`` and
``release_05`` repeat them at commit 8c11671, and that ``make signoff``
exited with 0.

Release 1.3 starts at ``route_08``, which times the layout of release
1.2.1 at 0.833 ns and builds the unchanged RTL against the 1.2 GHz grade.
From there the setup column of a row marked 1.2 GHz or 0.833 is at 0.833
ns, and the flow's own figures of the new layout are those at that
period. ``signoff_09`` and ``release_06`` judge the layout of commit
fad1bb6 from a clean checkout at both grades; their area is sign-off's
standard-cell area plus that of the ten SRAMs (10,776 and 14,045 um2).

Release 1.3.1 mends the end of a replay in replay_ctrl and is laid out
afresh. ``signoff_10`` holds the cause, the fix, the clean ``make
signoff`` of commit 6f8915e at both grades and the ports against
release 1.3, and ``release_07`` the release runs on the same build.

Release 1.3.2 drops a replay whose covered entries acknowledgments have
retired before it begins, and is laid out afresh. ``signoff_11`` holds
the cause, the fix, the clean ``make signoff`` of commit a6083fb at both
grades, the ports against release 1.3.1 and the protocol models, and
``release_08`` the release runs on the same build.
