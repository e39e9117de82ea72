..
   ------------------------------------------------------------------
   release_02.rst    release run of release 1.1
   ------------------------------------------------------------------

=====================================
Release run 2: release 1.1
=====================================

``signoff run signoff/toliman_fec_eco.toml --release --out
build/signoff/release`` was run on the build of sign-off run 5 (commit
65eb2fd, clean checkout), after that run had written runs/signoff.csv
with ``--record``. It took 25 minutes, beside the project's checks of
the same build, and ended as follows.

::

    PASS  frozen       8 of 8 items passed, 259 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS toliman_fec: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

The report gives release = true. Every figure of the record check equals
the one recorded by run 5, and frozen, equiv and rtl judged the ECO
layout against the 1.0 database, the synthesized netlist of the patched
RTL and the patched RTL. antenna is not applicable on the kit, rebuilt
because no view is committed, levels because the block has no hardened
partition, and faults because the project declares no fault of its own.
