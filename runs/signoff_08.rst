..
   ------------------------------------------------------------------
   signoff_08.rst    release 1.2.1, whole clean make signoff
   ------------------------------------------------------------------

=====================================
Sign-off run 8: release 1.2.1
=====================================

1 Run
=====

Run 7 (commit 5cd0069) passed sign-off, but its ``make signoff`` stopped
at the clock report, which commit 838799f fixed. This run repeats the
whole command at commit 8c11671, which holds that fix and changes no
input of the layout, the bench or the sign-off since run 7.

Commit 8c11671 was cloned into a new folder with an empty build folder,
and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt the layout
of release 1.0 from commit 593b6ab (for the frozen check), the layout of
release 1.2 from its unchanged sources, the whole sign-off run of
signoff/toliman_fec.toml, the project's checks with ``make
trace-compare``, the hand-off views with ``make check-models``, and the
function groups of the 1.2 GHz grade. The sign-off command was version
1.6d. Its run took 57 minutes and ended as follows, with the frozen check
and the goals judged.

::

    SIGNOFF PASS toliman_fec: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

``make signoff`` exited with 0 after 132 minutes (``real 132m14.9s``).
A run of the unit testbenches shared the machine for its first three
minutes. runs/signoff.csv, which the run writes, did not change.
signoff/pending holds no item.

2 Excerpts
==========

The sign-off run:

::

    PASS  bench        17 of 17 items passed, 264 s
    PASS  mutants      2 of 2 items passed, 455 s
            note: survivor 15 (all): rtl/rx_input.sv:50: ... in the logic of u_decoder.u_rx_input.last_beat
    PASS  frozen       4 of 4 items passed, 584 s
    PASS  rtl          7 of 7 items passed, 1062 s
            note: not a full proof: 508 of 46086 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed, 1459 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... bench_decode_mcw_per_s=528.1 bench_decode_latency_cycles=12
             power_mw=123.14 period_ns=0.941 setup_slack_ns=0.053862
             hold_slack_ns=0.010487 cell_power_mw=33.986

The project's checks and the hand-off views:

::

    PASS gated_share_layout_pct 99.51 (at least 90, 14376 of 14447 registers)
    PASS slvt_share_pct 6.08 (at most 35, 4478 of 73650 cells)
    PASS insertion_clk_core_ss_ps 326.2 (at most 350)
    PASS skew_clk_core_ss_ps 32.5 (at most 80, over 14447 registers)
    PASS idle_ratio_pct 6.36 (at most 15)
    PASS reset_x_synth: every control output known after each reset
    PASS scan_shift: 32 chains shift the pattern with their inversions
    PASS rx_input reset mutant equivalent with resets of three cycles or more
    PASS every port identical in every cycle
    PASS abstract 2686 signal pins on their edges, supplies on M8 and M9, M1 to M7 blocked
    PASS func_ss every port within its flat slack
    PASS shift_ff every port within its flat slack

The function groups of the 1.2 GHz grade, with their own ``--out``:

::

    PASS  bench        17 of 17 items passed, 184 s
    PASS  mutants      2 of 2 items passed, 318 s
    figures: ... bench_decode_mcw_per_s=596.6 bench_decode_latency_cycles=12
    SIGNOFF PARTIAL toliman_fec_1200mhz (not signed off): 5 passed

3 Figures
=========

The figures of the sign-off run equal those of run 7 to the last digit,
and those of the project's checks equal the rerun of run 7 at commit
838799f. The following table compares the two runs.

==================================  ==================  ==================
Item                                signoff_07          signoff_08
==================================  ==================  ==================
commit                              5cd0069             8c11671
sign-off verdict                    PASS, 29 passed     PASS, 29 passed
setup, func SS (ps)                 +53.9               +53.9
hold, func FF (ps)                  +10.5               +10.5
mutants caught, all and control     29 of 30, 20 of 20  29 of 30, 20 of 20
idle ratio                          6.36 % (rerun)      6.36 %
trace-compare                       pass (rerun)        pass
1.2 GHz function groups             5 passed            5 passed
``make signoff`` exit               2, at 106 min       0, at 132 min
==================================  ==================  ==================

The rtl check again rested 508 compare points on random cycles. The
timing models differ from flat timing as in run 7 (outputs up to
-48.9 ps at shift SS on their pessimistic side, resets up to +378.5 ps on
their optimistic side, every port within its flat slack).
