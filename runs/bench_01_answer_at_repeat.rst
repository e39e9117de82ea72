..
   ------------------------------------------------------------------
   bench_01_answer_at_repeat.rst    init cases of E1 on both releases
   ------------------------------------------------------------------

=====================================
Bench: answers that meet the repeat
=====================================

Finding E1 of the design review is an initialization answer whose verdict
falls in the cycle in which the retry timer repeats the request. Release
1.0 ends the wait on it and still sends the repeated request, which
leaves ``tl_ack`` as ``tl_tx_open`` rises. The bench of release 1.1 (tb/
with eco/tb.patch) drives the answer at four offsets of the expiry in the
init run, and checks in every run that no request leaves ``tl_ack`` once
``tl_tx_open`` has risen (testbench README, section 3.2).

The init run was simulated on the RTL of both releases in Verilator, and
in the four-state simulator, with the bench of release 1.1. On release
1.0 the +1 case fails, and the new check with it. The first lines of the
failure are:

.. code-block:: text

   BENCH FAIL cycle 36305: tl_ack: initialization request 0 after tl_tx_open rose
   BENCH FAIL cycle 36305: tl_tx: codeword 0 stored with 0 of 256 outstanding while waiting

With the bench's error limit lifted in a scratch build, the far end's
check follows:

.. code-block:: text

   BENCH FAIL cycle 36316: far end: a request of the same life restarts delivery at 0, 1 expected, so flits come twice

On release 1.1 the four cases pass:

.. code-block:: text

   [25391] answer at offset -1: 1 requests, wait ended in cycle 25373, the retry timer expired in 25374
   [30852] answer at offset 0: 1 requests, wait ended in cycle 30834, the retry timer expired in 30834
   [36346] answer at offset 1: 2 requests, wait ended in cycle 36328, the retry timer expired in 36302
   [41842] answer at offset 2: 2 requests, wait ended in cycle 41824, the retry timer expired in 41798
   BENCH PASS

The cases at -1, 0 and +2 pass on both releases, because the RTL change
acts only on an answer in the repeat cycle. The bench's transaction layer
takes ``tl_ack`` one cycle late, as a registered one would. Without that
lag it sent the request before the codeword and hid the fault.

The same bench, with the seeds of eco/design.json, also stops on release
1.0 at the assertion "ACK sent while a NAK was due" in errors seeds 2, 5
and 17 and dual_replay seeds 2, 5, 7 and 18 (finding E2). All pass on
release 1.1, as does dual_replay seed 37 of finding E4 on both.

The whole list of eco/design.json passed on release 1.1 in
``signoff run signoff/toliman_fec_eco.toml --only bench`` (17 of 17
items, 11.2 s of simulation) and in the four-state simulator
(``tools/bench_sim.sh``, 12 lines, 11.4 s with 4 threads). With the
function checks, ``--only design,bench,mutants,coverage`` passed: design
14 of 14, bench 17 of 17, coverage 3 of 3, mutants 2 of 2.

Not run: the bench's unit bench of seq_check (tb/unit), which still
expects one ACK a flit from before ACK coalescing and fails with 16
errors on both releases. It is in neither CI nor make.
