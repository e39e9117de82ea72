# ------------------------------------------------------------------
# synth.tcl    gatesyn synthesis of toliman_fec, slow corner
# ------------------------------------------------------------------

set out     $::env(SYNTH_OUT)
set top     $::env(SYNTH_TOP)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# The first flavour sets the units (ps, fF), so the SRAM view, which
# is in ns and pF, is read last.
set libraries {}
foreach vt $::env(SYNTH_VT) {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
lappend libraries $lib_dir/fakeram_256x128.lib

foreach library $libraries {
    read_liberty $library
}

set listing [open $out/libraries.txt w]
puts $listing [join $libraries \n]
close $listing

# The platform's list, the scan flops, latches, and every flop without
# a rising-edge scan twin (DFFHQx4 has Q, DFFASRHQNx1 an asynchronous
# set and clear), so that each flop can be swapped for SDFH after the
# floorplan. The ICGs instantiated in the RTL stay as written.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DHL* DLL*
    DFFHQx4_* DFFLQ* DFFASRHQNx1_*
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal ones
# stay, so that the register by register check against the RTL holds.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay modules for the area report. Logic is still optimised
# across their borders, and the netlist is written flat.
set_keep_hierarchy -all -across

set parameters {}
foreach assignment $::env(SYNTH_PARAMS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

if {$::env(SYNTH_SDC) ne ""} {
    read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

    # The regional ICGs sit at the clock root and their enables come from
    # leaf registers, so each enable loses the planned insertion delay.
    set insertion 300
    set_path_margin $insertion -to [get_pins -hierarchical */ENA]
} else {
    # A unit probe: its port clk at the block's period and margins, and
    # a fifth of the period at every other port.
    set period $::env(SYNTH_PERIOD)
    create_clock -name clk -period $period [get_ports clk]
    set_clock_uncertainty -setup 28 [all_clocks]
    set_input_delay  -clock clk [expr {$period / 5}] [all_inputs -no_clocks]
    set_output_delay -clock clk [expr {$period / 5}] [all_outputs]
    set_load 2 [all_outputs]
}

# Synthesis spends every spare picosecond on area, so it aims at a late
# derate of 10%, 5% over sign-off's, to leave room for what layout loses.
set_timing_derate -late 1.10 -cell_delay

# Port budgets count from the mean clock arrival at the registers, so
# the clocks are ideal here. Otherwise the inputs would gain the
# estimated tree depth and the outputs lose it.
set_clock_latency 0 [all_clocks]

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# Slack is reported at sign-off's derate.
set_timing_derate -late 1.05 -cell_delay

report_results                                   > $out/results.txt
report_estimate -path_count 4                    > $out/estimate.txt
report_checks -path_count 50                     > $out/setup_paths.txt
report_checks -path_count 2000 -format end       > $out/setup_ends.txt
report_checks -path_count 20 -from [all_inputs]  > $out/input_paths.txt
report_checks -path_count 20 -to [all_outputs]   > $out/output_paths.txt
report_cell_usage                                > $out/cells_by_module.txt
report_cell_usage -flat                          > $out/cells.txt
report_check_types                               > $out/design_rules.txt

set enables [get_pins -quiet -hierarchical */ENA]
if {[llength $enables]} {
    report_checks -path_count 10 -to $enables    > $out/gate_enable_paths.txt
}

# Cell classes, threshold flavours and area by unit (first two levels
# of the instance path)
proc value {table key} {
    if {[dict exists $table $key]} {
        return [dict get $table $key]
    }
    return 0
}

set count [dict create]
set flavour [dict create]
set unit_cells [dict create]
set unit_area [dict create]
set unit_flops [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    switch -glob $master {
        fakeram*  { set class sram }
        DFF*      { set class flop }
        ICG*      { set class clock_gate }
        TIE*      { set class tie }
        BUF* -
        HB*       { set class buffer }
        INV*      { set class inverter }
        default   { set class logic }
    }
    dict incr count $class
    if {$class ne "sram"} {
        dict incr flavour [lindex [split $master _] end]
    }
    set path [split [get_full_name $cell] /]
    set units [list (all) (top)]
    if {[llength $path] > 1} {
        set units [list (all) [lindex $path 0]]
        if {[llength $path] > 2} {
            lappend units [join [lrange $path 0 1] /]
        }
    }
    foreach unit $units {
        dict incr unit_cells $unit
        dict set unit_area $unit [expr {[value $unit_area $unit] + $area}]
        if {$class eq "flop"} {
            dict incr unit_flops $unit
        }
    }
}

set standard [expr {[llength [get_cells *]] - [value $count sram]}]
set summary [open $out/summary.txt w]
puts $summary [format "%-22s %10d" cells [llength [get_cells *]]]
foreach class {logic inverter buffer flop clock_gate tie sram} {
    puts $summary [format "%-22s %10d" $class [value $count $class]]
}
puts $summary [format "%-22s %10.1f" "area (um2)" [value $unit_area (all)]]
foreach tag {R L SL} name {RVT LVT SLVT} {
    set share [expr {100.0 * [value $flavour $tag] / $standard}]
    puts $summary [format "%-22s %10d %6.1f%%" $name [value $flavour $tag] $share]
}
puts $summary [format "%-22s %10.1f" "worst slack (ps)" [worst_slack]]
puts $summary [format "%-22s %10.1f" "total neg. slack (ps)" [total_negative_slack]]
puts $summary ""
puts $summary [format "%-40s %8s %8s %12s" unit cells flops "area (um2)"]
foreach unit [lsort [dict keys $unit_cells]] {
    puts $summary [format "%-40s %8d %8d %12.1f" $unit [dict get $unit_cells $unit] \
        [value $unit_flops $unit] [dict get $unit_area $unit]]
}
close $summary
