# ------------------------------------------------------------------
# global_route.tcl    global route and repair on its wires
# ------------------------------------------------------------------

source [file join [file dirname [info script]] route_session.tcl]
read_mode func
read_mode shift

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

# Detailed routing starts only from a global route without overflow.
# The derating of the layers is eased step by step until none is left,
# and the stage stops if even whole layers overflow. The 640 bits of
# each bus run inward from the edges to the decoder trees and along the
# channels, mostly on the horizontal layers, which overflowed at the
# platform's 25% derating, so these are left whole first (M6 has its
# straps taken off already).
set layer_adjustments {
    {M2 0.05 M3 0.15 M4 0.05 M5 0.15 M6 0.0 M7 0.15}
    {M2 0.0  M3 0.15 M4 0.0  M5 0.15 M6 0.0 M7 0.15}
    {M2 0.0  M3 0.05 M4 0.0  M5 0.05 M6 0.0 M7 0.05}
    {M2 0.0  M3 0.0  M4 0.0  M5 0.0  M6 0.0 M7 0.0}
}

# A later route in the session keeps the markers of an earlier one
# unless they go first.
proc route_without_overflow {report} {
    foreach adjustments $::layer_adjustments {
        foreach {layer adjustment} $adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        file delete $report
        set category [$::block findMarkerCategory "Global route"]
        if {$category ne "NULL"} {
            odb::dbMarkerCategory_destroy $category
        }
        global_route -congestion_report_file $report -allow_congestion -verbose

        set edges 0
        if {[file exists $report]} {
            set file [open $report]
            set edges [regexp -all -line {^violation type:} [read $file]]
            close $file
        }
        puts "Global route with layer derating {$adjustments}: $edges gcell edges over capacity"
        if {$edges == 0} {
            return $adjustments
        }
    }
    error "global route ends with $edges gcell edges over capacity, see $report"
}

route_without_overflow $build/reports/global_route_congestion.rpt

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------

# The repaired block is routed again in full, because an incremental
# route around the new cells can leave an edge over.
set setup_margin_grt 5
set hold_margin_grt  8

estimate_parasitics -global_routing
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin_grt
hold_repair $hold_margin_grt
buffer_bare_ports
detailed_placement
check_placement
connect_supplies
set derating [route_without_overflow $build/reports/global_route_congestion_repaired.rpt]

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage global_route
set file [open $build/reports/global_route.txt a]
puts $file [format "%-28s %s" "layer derating" $derating]
puts $file [format "%-28s %8d" "gcell edges over capacity" 0]
close $file
report_clock_regions $build/reports/global_route_clock.txt
report_wire_length -global_route -summary > $build/reports/global_route_wires.txt

write_db $build/8_grt.odb
