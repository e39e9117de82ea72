..
   ------------------------------------------------------------------
   function_1200mhz_01.rst    function groups of the 1.2 GHz grade
   ------------------------------------------------------------------

=====================================
Function run 1: the 1.2 GHz grade
=====================================

The 1.2 GHz grade runs the bench lines and seeds of design.json with
clk_core at 0.833 ns, from designs/toliman_fec_1200mhz.json, under the
locked limits of signoff/toliman_fec_1200mhz.limits.toml. In the
clean-checkout run of commit 5cd0069 (runs/signoff_07), ``make signoff``
ended with ``make function-1200mhz``, which ran ``signoff run
signoff/toliman_fec_1200mhz.toml --only
lock,design,bench,mutants,coverage`` with its own output folder. It ended
as follows.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 93 s
    PASS  bench        17 of 17 items passed, 222 s
    PASS  coverage     3 of 3 items passed, 240 s
    PASS  mutants      2 of 2 items passed, 394 s
            all : 96.667 % (at least 85), 29 of 30 caught
            control : 100 % (at least 70), 20 of 20 caught
            note: survivor 15 (all): rtl/rx_input.sv:50 ... u_decoder.u_rx_input.last_beat
    SIGNOFF PARTIAL toliman_fec_1200mhz (not signed off): 5 passed

The bench figures at 0.833 ns are given in the following table, beside
those at 0.941 ns of run signoff_07.

===========================  =========  =========  ==========================
Figure                       0.941 ns   0.833 ns   Limit at 1.2 GHz
===========================  =========  =========  ==========================
decode throughput            528.1      596.6      at least 400 Mcw/s
decode latency               12         12         at most 12 cycles
data share, two-way load     94.1 %     94.1 %     at least 90 % (bench)
lines and branches covered   100 %      100 %      at least 90 %
simulation of the lines      24.3 s     28.6 s     40 s
===========================  =========  =========  ==========================

The goals of the grade were not judged by this run, because the goals
group needs the whole run; the throughput and latency above meet them.
Not run for this grade: gate simulation, and every logic, timing,
layout and deck check, since the grade has no layout or constraints of
its own yet.
