..
   ------------------------------------------------------------------
   bench_02_clock_phase.rst    sideband checks at other clocks and phases
   ------------------------------------------------------------------

=====================================
Bench: clk_core periods and clk_aon phases
=====================================

The sign-off bench of release 1.2 (commit eaaaefc) was built in Verilator
with the RTL of release 1.2 and run at ten clk_core periods from 0.80 to
0.941 ns. Its clk_aon starts with a fixed offset of 1.7 ns, which was
replaced in copies of the bench by each of twelve offsets from 0 to
8.75 ns. The lines idle, config and resets, and both reset_start lines of
that release were run at every period and offset, 480 runs in all. Only
the idle line failed, always with the same message:

.. code-block:: text

   BENCH FAIL cycle 5038: pm_idle high only 0 cycles after activity, idle timer 100

The idle line of release 1.2 passed or failed as given in the following
table (offset of clk_aon in ns across, clk_core period in ns down).

=======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Period   0.0    0.176  0.415  0.831  1.25   1.7    2.5    3.75   5.0    6.25   7.5    8.75
=======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
0.941    pass   pass   pass   pass   pass   pass   pass   pass   pass   pass   pass   pass
0.92     pass   pass   pass   pass   pass   pass   pass   pass   pass   pass   pass   pass
0.90     FAIL   FAIL   FAIL   FAIL   pass   FAIL   FAIL   FAIL   FAIL   FAIL   FAIL   FAIL
0.88     FAIL   FAIL   FAIL   FAIL   FAIL   FAIL   FAIL   FAIL   FAIL   FAIL   FAIL   FAIL
0.86     pass   pass   pass   pass   pass   pass   pass   pass   pass   pass   pass   pass
0.85     pass   pass   pass   pass   pass   pass   pass   pass   pass   pass   pass   pass
0.84     pass   pass   FAIL   pass   FAIL   pass   pass   FAIL   pass   FAIL   pass   FAIL
0.833    FAIL   FAIL   FAIL   FAIL   FAIL   FAIL   FAIL   FAIL   FAIL   FAIL   FAIL   FAIL
0.82     FAIL   FAIL   FAIL   FAIL   FAIL   FAIL   FAIL   FAIL   FAIL   FAIL   FAIL   FAIL
0.80     pass   pass   pass   pass   pass   pass   pass   pass   pass   pass   pass   pass
=======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The check measured the fall of ``pm_idle`` from the cycle in which the
bench saw ``pm_wake_req`` high, with the bound of the core's idle state.
The request first crosses into clk_core, so the bound was short by that
crossing (design review, finding B1). Interface section 8 now gives each
sideband bound with its reference event, and the bench of release 1.2.1
checks each from its own event and takes the clk_aon phase of each run
from ``+aon_phase_ns`` (testbench notes, sections 2 and 4.1).

The bench of commit 5cd0069 ran the same 480 cases, with
``+aon_phase_ns`` in place of the offset, and all passed. The whole run
list of that commit passed at 0.941 and at 0.833 ns in Verilator, and at
0.941 ns in the four-state simulator (``make bench-sim``, 12 of 12).

The new checks were seen to fail on copies of the RTL that break the
interface, and to pass on one that meets it more tightly than the block,
as given in the following table.

===============================================  ==========================================
Copy of the RTL                                  Outcome (idle and resets, six phases)
===============================================  ==========================================
pm_sideband with one more register on            fails: ``pm_idle high at the clk_aon edge
``pm_idle`` (4 clk_aon cycles)                   of 3576.700 ns, with the core awake since
                                                 3556.700 ns or earlier``
gate_ctrl with ``wake_held`` 18 clk_core         fails at 0.941 ns, phase 1.7: ``pm_idle 0
cycles late                                      pm_wake_ack 1 did not fall within 4
                                                 clk_aon cycles of a clk_core reset``
pm_sideband with ``pm_idle`` from the second     passes at 0.941 and 0.833 ns
synchronizer flop (2 clk_aon cycles)
===============================================  ==========================================

Before the review's fixes (findings R1 and R2), the bench of commit
9aabffb with the function groups of the sign-off on the rebuilt layout
of release 1.2 (``signoff run --only bench,mutants,coverage,gatesim``,
run fn121) gave bench 17 of 17 items, coverage 3 of 3, gatesim 24 of 24
and mutants 2 of 2, with M15 as the only survivor, and 29.5 s of
simulation for the twelve lines.

Not run: phases other than the twelve above, the matrix in the
four-state simulator, and the lag run on a netlist in the four-state
simulator beyond 235 cases from a random start and the 76 cases of lag
3 from all ones, which passed (the sign-off's gatesim runs it in full).
