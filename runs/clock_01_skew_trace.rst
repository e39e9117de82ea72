..
   ------------------------------------------------------------------
   clock_01_skew_trace.rst    sign-off clock_skew_ns traced to clk_scan
   ------------------------------------------------------------------

==============================================
Clock record 1: sign-off skew figure traced
==============================================

1 Question
==========

Sign-off run 3 gives ``clock_skew_ns`` = 0.1265 ns, while the clock
report gives 40.8 ps over every clk_core register at SS. The figure had
not been traced to a clock, mode or register pair.

2 Trace
=======

The sign-off timing sessions list the arrival of every clock pin
(``sink`` lines of ``timing/MODE/CORNER/sta.tsv``). The spread of those
arrivals, clock by clock, on the layout of sign-off run 3 is given in the
following table.

==========  =======  ======  ========  =============================  ======================================
Mode        Corner   Clock   Spread    Earliest pin                   Latest pin
==========  =======  ======  ========  =============================  ======================================
func        SS       core    35.4 ps   u_config.window_limit[6]       u_store.g_slice[2].in_data_q[8]
func        TT       core    28.5 ps   u_config.window_limit[6]       u_store.g_slice[2].in_data_q[8]
func        FF       core    28.5 ps   u_decoder.u_rx_input           u_store.g_slice[2].in_data_q[8]
                                       .beat_data[455]
func        SS       aon     0.4 ps    u_pm.pm_idle_q                 u_pm.u_idle_sync.stage1
shift       SS       scan    126.5 ps  u_pm.pm_idle_q (240.4 ps)      u_store.g_slice[2].in_data_q[8]
                                                                      (366.8 ps)
shift       TT       scan    96.3 ps   u_pm.pm_idle_q                 u_store.g_slice[2].in_data_q[8]
shift       FF       scan    80.7 ps   u_pm.pm_idle_q                 u_store.g_slice[2].in_data_q[8]
==========  =======  ======  ========  =============================  ======================================

``clock_skew_ns`` is the largest of these, clk_scan in shift mode at SS,
between a clk_aon register of the power-state sideband and a tl_tx input
register of slice 2. In shift mode clk_scan reaches both clock roots
through their muxes, and the clk_aon tree, with 9 registers, is about
126 ps shallower than the clk_core tree. Shift paths between the two
trees are checked by sign-off at every corner (scan hold passes at SS
and FF), and the specification sets no skew limit on clk_scan.

The 80 ps limit of the specification applies to clk_core. Sign-off's
own spread for clk_core in func mode is 35.4 ps at SS. The clock report
gives 40.8 ps on the same layout, from its own session (the latest rising
arrival at each register and SRAM clock pin), so it is the larger of the
two and is the figure held to the limit. The two sessions were not
reconciled pin by pin.

3 Change
========

The clock report gives the skew of each clock in its own mode, clk_scan
in shift included, and the README's skew row names the clock report's
clk_core figure, which judges the target.
