# ------------------------------------------------------------------
# func.sdc    clocks of the unit gate case (ps, fF)
# ------------------------------------------------------------------

create_clock -name clk_core -period 941   [get_ports clk_core]
create_clock -name clk_aon  -period 10000 [get_ports clk_aon]
set_clock_groups -asynchronous -group clk_core -group clk_aon

# Functional mode, with the scan clock stopped
set_case_analysis 0 [get_ports {scan_mode scan_en clk_scan}]

set_input_delay  100 -clock clk_core [get_ports {data_in rst_core_n}]
set_output_delay 100 -clock clk_aon  [get_ports data_out]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
