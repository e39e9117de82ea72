..
   ------------------------------------------------------------------
   release_05.rst    release run of release 1.2.1 at 8c11671
   ------------------------------------------------------------------

=====================================
Release run 5: release 1.2.1
=====================================

``signoff run signoff/toliman_fec.toml --release --out
build/signoff/release`` ran on the build of the clean checkout of commit
8c11671 (runs/signoff_08), after its ``make signoff`` had exited with 0,
with the same sign-off version 1.6d. Nothing else shared the machine.
The run took 49 minutes and ended as follows.

::

    PASS  mutants      2 of 2 items passed, 438 s
            note: survivor 15 (all): rtl/rx_input.sv:50: ... u_decoder.u_rx_input.last_beat
    PASS  frozen       4 of 4 items passed, 522 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS toliman_fec: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

The report gives release = true. The record check compared the run's
figures with runs/signoff.csv, which run 8 wrote and left unchanged, and
all 21 lie within 2%. Its figures equal those of run 8 and of release
run 4. signoff/pending holds no item.
