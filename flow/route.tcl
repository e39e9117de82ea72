# ------------------------------------------------------------------
# route.tcl    detailed route and antenna check
# ------------------------------------------------------------------

source [file join [file dirname [info script]] route_session.tcl]
read_mode func
read_mode shift

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer

detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $build/reports/route_drc.rpt \
    -verbose              1

set violations [detailed_route_num_drvs]
puts "Router violations: $violations"

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# The kit's technology LEF states no antenna rule and the kit has no
# diode cell, so any violation found here stops the stage.
set antennas [check_antennas -report_file $build/reports/route_antennas.rpt]
puts "Antenna violations: $antennas"
if {$antennas > 0} {
    error "$antennas antenna violations, see $build/reports/route_antennas.rpt"
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

set file [open $build/reports/route_checks.txt w]
puts $file [format "%-28s %8d" "router violations" $violations]
puts $file [format "%-28s %8d" "antenna violations" $antennas]
puts $file [format "%-28s %8d" "wiring faults" [check_wiring]]
puts $file [format "%-28s %8.0f" "wall time (s)" [elapsed_run_time]]
puts $file [format "%-28s %8d" "threads" [thread_count]]
close $file
report_wire_length -detailed_route -summary >> $build/reports/route_checks.txt
puts [exec cat $build/reports/route_checks.txt]

if {$violations > 0} {
    error "$violations router violations left, see $build/reports/route_drc.rpt"
}

write_db $build/9_route.odb
