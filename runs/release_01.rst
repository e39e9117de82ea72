..
   ------------------------------------------------------------------
   release_01.rst    release run of 1.0
   ------------------------------------------------------------------

=====================================
Release run 1: release 1.0
=====================================

1 Run
=====

The release run judged the build of sign-off run 4, in the clean
checkout of commit 3e52e01 with runs/signoff.csv of commit e0a2e9a, by
``signoff run signoff/toliman_fec.toml --release --out
build/signoff/release``. Nothing was rebuilt between the two runs. The
run took 28 minutes and ended as follows.

::

    SIGNOFF PASS toliman_fec: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The report marks the run as a release (``"release": true``) with nothing
left unrun. The record check, which sign-off run 4 wrote rather than
compared, now compares the 20 main figures with runs/signoff.csv and
passes.

2 Excerpts
==========

::

    PASS  bench        17 of 17 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 14 (all): rtl/rx_input.sv:37: ... in the logic of u_decoder.u_rx_input.last_beat
    PASS  slack        36 of 36 items passed
            note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
    PASS  power        4 of 4 items passed
            note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if
            anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed
    PASS  record       20 of 20 items passed
    figures: bench_data_share_pct=94.1 bench_decode_mcw_per_s=528.1 bench_decode_latency_cycles=12
             power_mw=138.9 setup_slack_ns=0.066081 hold_slack_ns=0.010623

The figures equal those of sign-off run 4, whose record gives them in
full.

3 Left as found
===============

The notes of sign-off run 4 stand: the rtl check rests 165 compare
points on random simulation, survivor 14 is proved equivalent by
``make prove-mutant`` outside the command, and power and IR drop are
estimates. No [[fault]] of the project is listed, so the faults check
does not apply.
