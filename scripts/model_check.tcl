# ------------------------------------------------------------------
# model_check.tcl    port slack, flat or through a timing model
# ------------------------------------------------------------------

set platform $::env(CHECK_PLATFORM)
set corner   [string toupper $::env(CHECK_CORNER)]
set lib_dir  $platform/lib/NLDM
set top      toliman_fec
set netlist  $::env(CHECK_NETLIST)
set out_file $::env(CHECK_OUT)

if {[info commands set_thread_count] ne ""} {
    set_thread_count $::env(THREADS)
}

# ------------------------------------------------------------------
# Libraries of the one corner
# ------------------------------------------------------------------

# The model session needs the cells too, for the driving cell of the
# constraints.
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] {
            read_liberty $liberty
        }
    }
}
read_liberty $lib_dir/fakeram_256x128.lib

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set model [info exists ::env(CHECK_MODEL)]
if {$model} {
    read_liberty $::env(CHECK_MODEL)

    # One-instance top with the ports of the final netlist
    set file [open $netlist]
    set ports {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*wire\s} $line]} break
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name]} {
            lappend ports [list $direction $range $name]
        }
    }
    close $file
    set wrapper [file rootname $out_file].v
    set file [open $wrapper w]
    puts $file "module ${top}_model ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $file "  $direction $range $name;"
    }
    puts $file "  $top u_block ([join [lmap port $ports {string cat . [lindex $port 2] ( [lindex $port 2] )}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${top}_model
} else {
    read_verilog $netlist
    link_design $top
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The port budgets count from the clock arrival at the register nearest
# the mean (a reference pin). A one-instance top has no such register,
# so in the model session each port delay is moved by the arrival that
# the flat session of the same corner found there: late for input
# maximum and output minimum, early for the other two, as the flat
# timer takes them.
if {$model} {
    set reference [dict create]
    set file [open $::env(CHECK_REFERENCE)]
    while {[gets $file line] >= 0} {
        if {[lindex $line 0] eq "reference"} {
            dict set reference [lindex $line 1] [lrange $line 2 3]
        }
    }
    close $file

    proc shifted_delay {command direction arguments} {
        set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
        if {[lsearch -exact $arguments -clock] < 0 || ![dict exists $::reference $clock]} {
            return [$command {*}$arguments]
        }
        lassign [dict get $::reference $clock] early late
        set delay_index [expr {[llength $arguments] - 2}]
        set delay [lindex $arguments $delay_index]
        set sides {}
        foreach side {-max -min} {
            if {$side in $arguments} {
                lappend sides $side
            }
        }
        if {$sides eq ""} {
            set sides {-max -min}
        }
        foreach side $sides {
            set late_side [expr {($side eq "-max") == ($direction eq "input")}]
            set shift [expr {$late_side ? $late : $early}]
            set value [expr {$direction eq "input" ? $delay + $shift : $delay - $shift}]
            set words [lsearch -all -inline -not -regexp [lreplace $arguments $delay_index $delay_index $value] {^-(max|min)$}]
            $command $side {*}$words
        }
    }
    rename set_input_delay  budget_input_delay
    rename set_output_delay budget_output_delay
    proc set_input_delay {args}  { shifted_delay budget_input_delay  input  $args }
    proc set_output_delay {args} { shifted_delay budget_output_delay output $args }
}

# The parasitics come first, so that the reference register is chosen
# on extracted wires.
if {!$model} {
    read_spef $::env(CHECK_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# The derates of the constraints stay in the model session too. The
# model's checks already hold them, but its delay arcs are written
# underated and take those of the top, as any cell's arcs do.
if {$model} {
    rename set_input_delay  {}
    rename set_output_delay {}
    rename budget_input_delay  set_input_delay
    rename budget_output_delay set_output_delay
}

# ------------------------------------------------------------------
# Port slack
# ------------------------------------------------------------------

# The flat timer credits the clock path that a port's register shares
# with the reference register. The model cannot, and CHECK_NO_CRPR
# takes the credit away to show how much of a difference it makes.
if {[info exists ::env(CHECK_NO_CRPR)]} {
    sta::set_crpr_enabled 0
}

report_worst_slack -max
report_worst_slack -min

set out [open $out_file w]
if {!$model} {
    foreach clock [all_clocks] {
        set words [at_mean_arrival [get_name $clock]]
        set index [lsearch -exact $words -reference_pin]
        if {$index < 0} continue
        set pin [lindex $words $index+1]
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        puts $out "reference [get_name $clock] $early $late [get_full_name $pin]"
    }
}

foreach port [get_ports *] {
    if {[get_full_name $port] in {clk_core clk_aon clk_scan}} continue
    set setup [get_property $port slack_max]
    set hold  [get_property $port slack_min]
    puts $out [format "port %s %s %s %s" [get_full_name $port] [get_property $port direction] $setup $hold]
}
close $out
