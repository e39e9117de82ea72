..
   ------------------------------------------------------------------
   release_04.rst    release run of release 1.2.1
   ------------------------------------------------------------------

=====================================
Release run 4: release 1.2.1
=====================================

``signoff run signoff/toliman_fec.toml --release --out
build/signoff/release`` ran on the build of the clean checkout of commit
5cd0069 (runs/signoff_07), after its sign-off run, with the same
sign-off version 1.6d. The checkout was brought to commit 838799f while
the run went on, which changes only documents and the clock report
script, and no file that the sign-off reads. The run took 61 minutes,
beside the project's checks on the same machine, and ended as follows.

::

    PASS  mutants      2 of 2 items passed, 479 s
            note: survivor 15 (all): rtl/rx_input.sv:50: ... u_decoder.u_rx_input.last_beat
    PASS  frozen       4 of 4 items passed, 606 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS toliman_fec: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

The report gives release = true. The record check compared the run's
figures with runs/signoff.csv, which run 7 wrote and left unchanged, and
all 21 lie within 2%. signoff/pending holds no item.
