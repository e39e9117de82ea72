..
   ------------------------------------------------------------------
   signoff_07.rst    release 1.2.1 from a clean checkout
   ------------------------------------------------------------------

=====================================
Sign-off run 7: release 1.2.1
=====================================

1 Run
=====

Commit 5cd0069 was cloned into a new folder with an empty build folder,
and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt the layout
of release 1.0 from commit 593b6ab (for the frozen check), the layout of
release 1.2 from its unchanged sources, the whole sign-off run of
signoff/toliman_fec.toml, the project's checks with ``make
trace-compare``, the hand-off views with their checks, and the function
groups of the 1.2 GHz grade. The sign-off command was version 1.6d. Its
run took 47 minutes and ended as follows, with the frozen check and the
goals judged.

::

    SIGNOFF PASS toliman_fec: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

The run wrote its figures to runs/signoff.csv, which did not change,
since the layout is that of release 1.2. signoff/pending holds no item.

The project's checks that followed failed at the clock report, whose
idle-ratio power run named the bench line ``test=idle``. The bench
change had renamed that line to ``test=idle,resets`` with a list of
phases, and the sign-off refused the workload:

::

    error run: power.workload is plusargs, or one of the bench's runs: ...
    FAIL power: signoff --only power failed for build/checks/idle.toml
    make[1]: *** [tools/checks.mk:54: clock-report] Error 1

The make of the checks stopped there, so ``make trace-compare`` did not
run in this command. The hand-off views and ``make check-models`` passed
(every port of func and shift at SS, TT and FF within its flat slack,
abstract check passed), and so did the function groups of the 1.2 GHz
grade (runs/function_1200mhz_01). ``make signoff`` exited with an error
after 106 minutes.

Commit 838799f gives the clock report the idle run by its plusargs
(``+test=idle``), which the sign-off simulates alone at the default
phase, as the line of release 1.2 did. The same clean checkout was
brought to that commit, which changes no input of the layout or of the
sign-off, and ``make checks trace-compare`` ran again on the same build.
The rerun exited with 0. It passed the bump feed, the gated shares
(99.51% from synthesis and layout), the SLVT share (6.08%), the unit-gate
and clock-tree checks, insertion and skew of clk_core (326.2 and 32.5 ps
at SS, 203.1 and 29.9 ps at FF), the idle ratio (6.36%), reset-X on RTL
and netlist, scan shift, the mutant proof, and ``make trace-compare``
(every port identical in every cycle of the 12 runs).

2 Excerpts
==========

::

    PASS  frozen       4 of 4 items passed, 489 s
            ports : 0 changes    pins : 0 changes
            pin_order : 0 changes    outline : 0 changes
    PASS  goals        5 of 5 items passed
            cell_power_mw : 33.986 (at most 42.3)
    PASS  bench        17 of 17 items passed, 214 s
    PASS  mutants      2 of 2 items passed, 410 s
            all : 96.667 % (at least 85), 29 of 30 caught
            control : 100 % (at least 70), 20 of 20 caught
            note: survivor 15 (all): rtl/rx_input.sv:50: ... in the logic of u_decoder.u_rx_input.last_beat
    PASS  gatesim      24 of 24 items passed, 1607 s
    PASS  rtl          7 of 7 items passed, 974 s
            note: not a full proof: 508 of 46086 compare points rest on 20000 random cycles

3 Figures
=========

Every item of the layout, timing, power and deck checks gave the same
text as a whole sign-off run of the release 1.2 bench on a layout rebuilt
from the same sources on the same machine earlier in the day (run
check12, SIGNOFF PASS with 30 checks, record 21 of 21), and its figures
equal those of runs/signoff_06 to the last digit. The items that differ
are those of the bench and are given in the following table.

==================================  ================  ================
Item                                1.2 (signoff_06)  1.2.1 (signoff_07)
==================================  ================  ================
bench runs                          12 lines, pass    12 lines, pass
mutants caught, all                 28 of 30          29 of 30
mutants caught, control             18 of 20          20 of 20
survivors                           15, 26, 94, 109   15
gatesim runs, synthesized and       24 of 24          24 of 24
final netlist
simulation of the twelve lines      (not recorded)    24.3 s
rtl check, points on random cycles  186               508
==================================  ================  ================

The rtl check's split between proof and random cycles moves with the
time that its solver gets on a loaded machine. The same layout gave 508
in run check12 as well.
