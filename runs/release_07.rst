..
   ------------------------------------------------------------------
   release_07.rst    release runs of release 1.3.1 at 6f8915e
   ------------------------------------------------------------------

=========================================
Release run 7: release 1.3.1, both grades
=========================================

``signoff run signoff/toliman_fec.toml --release`` and ``signoff run
signoff/toliman_fec_1200mhz.toml --release``, each with its own
``--out``, ran on the build of the clean checkout of commit 6f8915e
(runs/signoff_10) with sign-off version 1.6d. The run of the 1.0625 GHz
grade started under ``taskset`` on cores 0 to 6 while that ``make
signoff`` was still in its checks and hand-off, and took 41 minutes. The
run of the 1.2 GHz grade started on cores 7 to 14 once the make had
exited with 0, and took 35 minutes. Both ended as follows.

::

    PASS  frozen       4 of 4 items passed, 342 s
    PASS  rtl          7 of 7 items passed, 939 s
            note: not a full proof: 148 of 46086 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 2333 s
            note: survivor 15 (all): rtl/rx_input.sv:50: ...
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS toliman_fec: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

    PASS  frozen       4 of 4 items passed, 368 s
    PASS  rtl          7 of 7 items passed, 701 s
            note: not a full proof: 148 of 46086 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 2030 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS toliman_fec_1200mhz: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

Both reports give release = true. The record check compared each run's
figures with its rows of runs/signoff.csv, which run 10 wrote, and all 21
lie within 2%. Setup, hold and power equal those of run 10 to the last
digit. The rtl check left 148 compare points to random cycles in all four
runs of this layout. Mutant M15 survives as in every release since 1.2.1
and is proved equivalent by ``make prove-mutant``. Memory was not sampled.
signoff/pending holds no item.
