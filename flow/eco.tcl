# ------------------------------------------------------------------
# eco.tcl    repair of the routed block on extracted wires
# ------------------------------------------------------------------

source [file join [file dirname [info script]] route_session.tcl]
read_mode func
read_mode shift

# The ECO runs twice. The first pass holds FF alone, the second SS and
# FF. With both corners loaded the port budgets count from the one
# register whose arrival lies nearest the mean at both corners, which at
# FF was 12 ps later than the FF mean that sign-off takes, so input hold
# at FF read 5.6 ps at sign-off against 11.1 in the flow. The first pass
# sees the FF reference pin that sign-off sees. The second repairs the
# slew at SS of what the first added, which FF alone does not show.
set eco_name [expr {[info exists ::env(PNR_ECO_NAME)] ? $::env(PNR_ECO_NAME) : "10_eco"}]
set stage    [string range $eco_name 3 end]

set setup_margin_eco 0
set hold_margin_eco  10
set slew_margin_eco  10
lassign [split $signal_layers -] bottom_layer top_layer

# Both modes hold scan_en constant, so the timer gives no slew on its
# tree, which global placement built from estimates. Sign-off run 2
# found 27 of its pins over the slew limit at SS, and the next layout
# 39, at up to 371 ps. Its limits are therefore counted and repaired with
# func mode's case analysis on scan_en lifted for the while.
proc with_scan_en_free {body} {
    set_mode func
    unset_case_analysis [get_ports scan_en]
    set status [catch {uplevel 1 $body} result]
    set_mode func
    set_case_analysis 0 [get_ports scan_en]
    if {$status} { error $result }
    return $result
}

# Scenes short of the margins, and pins over a limit
proc misses {} {
    set count 0
    foreach scene [get_scenes] {
        set name [get_name $scene]
        if {[worst_slack -max -scene $name] < $::setup_margin_eco || [worst_slack -min -scene $name] < $::hold_margin_eco} {
            incr count
        }
    }
    set limits [with_scan_en_free {
        expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
    }]
    return [expr {$count + $limits}]
}

# ------------------------------------------------------------------
# Timing of the routed block
# ------------------------------------------------------------------

extract [file rootname [file tail $::env(PNR_INPUT)]]
report_stage ${stage}_before

# ------------------------------------------------------------------
# Repair round
# ------------------------------------------------------------------

# Cells that stand are locked around legalization, so that only new
# and resized cells move. Nets of the cells that changed lose their
# wires and are routed again.
set rounds 0
while {[misses] > 0 && $rounds < 2} {
    incr rounds
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental
    with_scan_en_free { repair_design -case_ports -slew_margin $::slew_margin_eco }
    repair_timing -setup -setup_margin $setup_margin_eco
    hold_repair $hold_margin_eco
    buffer_bare_ports

    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    connect_supplies

    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    puts "ECO round $rounds: [llength $changed] cells new or resized, [dict size $nets] nets routed again"

    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer    $top_layer \
        -output_drc           $build/reports/${stage}_drc.rpt \
        -verbose              1
    set violations [detailed_route_num_drvs]
    if {$violations > 0} {
        error "$violations router violations after ECO round $rounds, see $build/reports/${stage}_drc.rpt"
    }
    extract $eco_name
}

# ------------------------------------------------------------------
# Wiring faults
# ------------------------------------------------------------------

# The router can leave a ring in a net that it routed again (one on M2
# in the first layout with coalesced acknowledgments). The nets that
# check_wiring names lose their wires and are routed once more.
proc wiring_faults {} {
    sta::redirect_string_begin
    check_wiring -verbose
    set text [sta::redirect_string_end]
    set names {}
    foreach line [split $text \n] {
        if {[regexp {^[A-Z][a-z]+ (\S+) M\d+ } $line -> name]} {
            lappend names $name
        }
    }
    return [lsort -unique $names]
}

set faulty [wiring_faults]
if {[llength $faulty] > 0} {
    puts "wiring faults on [llength $faulty] nets, routed again: $faulty"
    global_route -start_incremental
    foreach name $faulty {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "check_wiring names $name, which is not a net"
        }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer    $top_layer \
        -output_drc           $build/reports/${stage}_drc.rpt \
        -verbose              1
    set violations [detailed_route_num_drvs]
    if {$violations > 0} {
        error "$violations router violations after the wiring repair, see $build/reports/${stage}_drc.rpt"
    }
    set faulty [wiring_faults]
    if {[llength $faulty] > 0} {
        error "wiring faults remain on $faulty"
    }
    extract $eco_name
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

set antennas [check_antennas -report_file $build/reports/${stage}_antennas.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations after the ECO, see $build/reports/${stage}_antennas.rpt"
}

report_stage $stage
set file [open $build/reports/$stage.txt a]
puts $file [format "%-28s %8d" "ECO rounds" $rounds]
puts $file [format "%-28s %8d" "scenes or limits missed" [misses]]
puts $file [format "%-28s %8d" "antenna violations" $antennas]
close $file
report_clock_regions $build/reports/${stage}_clock.txt

write_db $build/$eco_name.odb
