# ------------------------------------------------------------------
# shift.sdc    scan shift mode constraints (ps, fF)
# ------------------------------------------------------------------

# The flow sets this to 1 once the clock tree is built. Port delays then
# count from the mean clock arrival at the registers.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

set scan_period 5000

create_clock -name clk_scan -period $scan_period [get_ports clk_scan]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_mode = 1 switches both root muxes (clock_mux) to clk_scan, and
# scan_en opens every ICG, regional and unit gates, so clk_scan reaches every register
# and SRAM unchanged. No generated clock is needed.

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Shift selects clk_scan at both roots and the SI input of every flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are deselected by both root muxes. Holding them
# keeps the unused clock inputs from counting as inputs without a delay.
set_case_analysis 0 [get_ports {clk_core clk_aon}]

# Every flop takes SI while scan_en is high, so nothing is captured from
# the functional inputs. They are held for the duration of shift.
set_case_analysis 0 [get_ports {pcs_* tl_* pm_*} -filter "direction == input"]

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
set scan_outside [at_mean_arrival clk_scan]

# West edge, scan chains
set_input_delay  {*}$scan_outside -max 2000 [get_ports scan_in*]
set_input_delay  {*}$scan_outside -min 0    [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0    [get_ports scan_out*]

# The functional outputs show the chain state during shift and nothing
# reads them there. The output delay only marks them as clocked ports,
# and the false path takes them out of this mode.
set functional_outputs [get_ports {pcs_* tl_* pm_*} -filter "direction == output"]
set_output_delay {*}$scan_outside 0 $functional_outputs
set_false_path -to $functional_outputs

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

# Both resets stay asynchronous in shift, and their synchronizer flops
# take SI. They keep the functional bound of one clk_core period of the
# faster grade (833 ps), so that one shift mode serves both grades, and
# have no hold check.
set_max_delay -ignore_clock_latency 833 -from [get_ports {rst_core_n rst_aon_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_aon_n}]
