..
   ------------------------------------------------------------------
   release_08.rst    release runs of release 1.3.2 at a6083fb
   ------------------------------------------------------------------

=========================================
Release run 8: release 1.3.2, both grades
=========================================

``signoff run signoff/toliman_fec.toml --release`` and ``signoff run
signoff/toliman_fec_1200mhz.toml --release``, each with its own
``--out``, ran one after the other on the build of the clean checkout of
commit a6083fb (runs/signoff_11) with sign-off version 1.6d, each on
all 15 cores once ``make signoff`` had exited with 0. The run of the
1.0625 GHz grade took 24 minutes, and the run of the 1.2 GHz grade
30 minutes, its first 15 minutes beside the emulated CI run.
Both ended as follows.

::

    PASS  mutants      2 of 2 items passed, 272 s
            note: survivor 15 (all): rtl/rx_input.sv:50: ...
    PASS  frozen       4 of 4 items passed, 281 s
    PASS  rtl          7 of 7 items passed, 494 s
            note: not a full proof: 158 of 46122 compare points rest on 20000 random cycles
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS toliman_fec: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

::

    PASS  frozen       4 of 4 items passed, 323 s
    PASS  mutants      2 of 2 items passed, 429 s
    PASS  rtl          7 of 7 items passed, 618 s
            note: not a full proof: 158 of 46122 compare points rest on 20000 random cycles
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS toliman_fec_1200mhz: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

Both reports give release = true. The record check compared each run's
figures with its rows of runs/signoff.csv, which run 11 wrote, and all 21
lie within 2%. Setup, hold and power equal those of run 11 to the last
digit. The rtl check left 158 compare points to random cycles in all four runs of this layout. Mutant M15 survives as in every release since 1.2.1
and is proved equivalent by ``make prove-mutant``. Memory was not
sampled. signoff/pending holds no item.
