# ------------------------------------------------------------------
# func.sdc    functional mode constraints (ps, fF)
# ------------------------------------------------------------------

# The flow sets this to 1 once the clock tree is built. Port delays then
# count from the mean clock arrival at the registers.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# The speed grade sets the clk_core period and the budgets of the south
# and north edges, which keep 35% and 50% of the cycle. The flow and
# sign-off set core_grade. Other sessions give it as CORE_GRADE in the
# environment, and without either the constraints cannot be read.
if {![info exists ::core_grade]} {
    set ::core_grade $::env(CORE_GRADE)
}

#               period  south  north
set grades {
    1062mhz     {941    330    470}
    1200mhz     {833    292    416}
}
lassign [dict get $grades $::core_grade] core_period south_budget north_budget

set aon_period  10000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_aon  -period $aon_period  [get_ports clk_aon]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# No generated clocks are created. scan_mode fixes both root muxes
# (clock_mux), so one clock passes each mux in a mode, and the regional
# ICGs (clock_gate) pass clk_core at its own period and phase. The
# gated registers therefore belong to clk_core, and the ICG enables are
# timed as clock gating checks. A generated clock on a mux output would
# also stop the clock tree builder.

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Functional use: both root muxes select the functional clocks, every
# flop takes D, and every ICG follows its enable alone.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# clk_scan is stopped outside scan test. Holding it removes the
# deselected mux input, which would otherwise count as an input
# without a delay.
set_case_analysis 0 [get_ports clk_scan]

# ------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays carry 10% at every
# corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set aon_outside  [at_mean_arrival clk_aon]

# South edge, PCS
set pcs_inputs  [get_ports pcs_* -filter "direction == input"]
set pcs_outputs [get_ports pcs_* -filter "direction == output"]
set_input_delay  {*}$core_outside -max $south_budget $pcs_inputs
set_input_delay  {*}$core_outside -min 0   $pcs_inputs
set_output_delay {*}$core_outside -max $south_budget $pcs_outputs
set_output_delay {*}$core_outside -min 0   $pcs_outputs

# North edge, transmit path and transaction layer
set tl_inputs  [get_ports tl_* -filter "direction == input"]
set tl_outputs [get_ports tl_* -filter "direction == output"]
set_input_delay  {*}$core_outside -max $north_budget $tl_inputs
set_input_delay  {*}$core_outside -min 0   $tl_inputs
set_output_delay {*}$core_outside -max $north_budget $tl_outputs
set_output_delay {*}$core_outside -min 0   $tl_outputs

# West edge, power-state sideband
set pm_inputs  [get_ports pm_* -filter "direction == input"]
set pm_outputs [get_ports pm_* -filter "direction == output"]
set_input_delay  {*}$aon_outside -max 4000 $pm_inputs
set_input_delay  {*}$aon_outside -min 0    $pm_inputs
set_output_delay {*}$aon_outside -max 4000 $pm_outputs
set_output_delay {*}$aon_outside -min 0    $pm_outputs

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

# Both resets are asynchronous and enter only their two-flop
# synchronizers (reset_sync). Each is bounded to one clk_core period,
# the shortest in the block, and has no hold check because the
# synchronizer resolves the capture.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_aon_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_aon_n}]

# ------------------------------------------------------------------
# clk_core and clk_aon crossings
# ------------------------------------------------------------------

# Every crossing is a level into a two-flop synchronizer (sync_2ff).
# The bound of one clk_core period keeps each level within one sample
# of the faster side. Hold has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_aon]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_aon]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_aon]
set_false_path -hold -from [get_clocks clk_aon]  -to [get_clocks clk_core]

# ------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------

# scan_in reaches only SI pins, which scan_en = 0 deselects in this
# mode, so it is held like scan_en.
set_case_analysis 0 [get_ports scan_in*]

# scan_out needs no delay here. Each chain ends in an AND with scan_en,
# so the port is constant in this mode, as it is while scan_out is tied
# low before the chains are stitched.
