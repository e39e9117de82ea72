..
   ------------------------------------------------------------------
   release_06.rst    release runs of release 1.3 at fad1bb6
   ------------------------------------------------------------------

=======================================
Release run 6: release 1.3, both grades
=======================================

``signoff run signoff/toliman_fec.toml --release`` and ``signoff run
signoff/toliman_fec_1200mhz.toml --release``, each with its own
``--out``, ran side by side on the build of the clean checkout of commit
fad1bb6 (runs/signoff_09), after its ``make signoff`` had exited with 0,
with the same sign-off version 1.6d. They ran under ``taskset`` on cores
0 to 6 and 7 to 14. The run of the 1.2 GHz grade took 54 minutes, and
that of the 1.0625 GHz grade 69 minutes, its last 15 minutes beside an
emulated CI run in another clone. Both ended as follows.

::

    PASS  frozen       4 of 4 items passed, 571 s
    PASS  rtl          7 of 7 items passed, 1328 s
    PASS  mutants      2 of 2 items passed, 3504 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS toliman_fec: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

    PASS  frozen       4 of 4 items passed, 561 s
    PASS  rtl          7 of 7 items passed, 1057 s
            note: not a full proof: 488 of 46086 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 3132 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS toliman_fec_1200mhz: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

Both reports give release = true. The record check compared each run's
figures with its rows of runs/signoff.csv, which run 9 wrote, and all 21
lie within 2%. Every figure equals that of run 9. The rtl check of the
1.0625 GHz grade again left 158 compare points to random cycles, and
that of the 1.2 GHz grade 488 on the same netlist, so the count moves
with the load of the machine. signoff/pending holds no item.

The memory in use peaked at 45.9 GB of 47 GB, 13 minutes into the runs,
against 41.1 GB in run 9. Two whole sign-off runs side by side leave
little room on this machine, and the Makefile's core split does not
bound memory.
