..
   ------------------------------------------------------------------
   release_03.rst    release run of release 1.2
   ------------------------------------------------------------------

=====================================
Release run 3: release 1.2
=====================================

``signoff run signoff/toliman_fec.toml --release --out
build/signoff/release`` was run on the build of sign-off run 6 (commit
bb4591d, clean checkout), after that run had written runs/signoff.csv
with ``--record``. Nothing was rebuilt between the two runs. It took 47
minutes, beside the project's checks and the hand-off views of the same
build, and ended as follows.

::

    PASS  bench        17 of 17 items passed, 214 s
    PASS  mutants      2 of 2 items passed, 464 s
    PASS  frozen       4 of 4 items passed, 526 s
    PASS  slack        36 of 36 items passed, 769 s
    PASS  power        4 of 4 items passed, 1186 s
    PASS  ir           2 of 2 items passed, 1670 s
    PASS  drc          3 of 3 items passed, 1737 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=123.14 setup_slack_ns=0.053862 hold_slack_ns=0.010487
             cell_power_mw=33.986
    SIGNOFF PASS toliman_fec: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

The report gives release = true, with nothing left unrun. Every figure
of the record check equals the one recorded by run 6, and frozen judged
the ports, pins, pin order and outline against the routed database of
release 1.0. antenna is not applicable on the kit, rebuilt because no
view is committed, levels because the block has no hardened partition,
and faults because the project declares no fault of its own. The notes
of run 6 stand (rtl check in part on random simulation, four mutant
survivors of the locked bench, power and IR drop estimates).
