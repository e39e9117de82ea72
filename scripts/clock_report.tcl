# ------------------------------------------------------------------
# clock_report.tcl    clock arrivals and gate enable slack, one corner
# ------------------------------------------------------------------

set platform $::env(CLOCK_PLATFORM)
set corner   $::env(CLOCK_CORNER)
set lib_dir  $platform/lib/NLDM

set_thread_count 1

# ------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] {
            read_liberty $liberty
        }
    }
}
# The SRAM has a typical view only, at every corner.
read_liberty $lib_dir/fakeram_256x128.lib

read_def $::env(CLOCK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# Ports whose case analysis would stop a clock, lifted
if {[info exists ::env(CLOCK_FREE_PORTS)]} {
    unset_case_analysis [get_ports $::env(CLOCK_FREE_PORTS)]
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

source $platform/setRC.tcl
set parasitics $::env(CLOCK_PARASITICS)
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} elseif {$parasitics eq "extract"} {
    # The timer reads extracted values only from a SPEF, so they take a
    # round trip through one.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file rootname $::env(CLOCK_OUT)].spef
    write_spef $spef
    read_spef $spef
} else {
    read_spef $parasitics
}

# ------------------------------------------------------------------
# Arrivals and enable slack
# ------------------------------------------------------------------

# Reading parasitics can leave the timing graph unbuilt, and the pin
# properties below do not build it. A full update comes first.
report_worst_slack -max

set out [open $::env(CLOCK_OUT) w]
foreach clock [all_clocks] {
    puts $out "period [get_name $clock] [get_property $clock period]"
}

set pins [open $::env(CLOCK_PINS)]
while {[gets $pins line] >= 0} {
    set name [string trim $line]
    set pin  [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        puts $out "missing $name"
        continue
    }
    puts $out "arrival $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}
close $pins

foreach name [split $::env(CLOCK_ENABLES)] {
    set pin [get_pins -quiet $name]
    set path {}
    if {[llength $pin] == 1} {
        set path [find_timing_paths -to $pin -path_delay max]
    }
    if {[llength $path] != 1} {
        puts $out "missing $name"
        continue
    }
    puts $out "enable $name [expr {[$path slack] * 1e12}]"
}
close $out
