# ------------------------------------------------------------------
# final.tcl    fill, final checks and the final database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] route_session.tcl]
read_mode func
read_mode shift

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Plain fillers only, because decap cells placed after routing can
# break the spacing to wires on M1. Each threshold flavour has fillers
# of its own, which the placer matches to the cells beside a gap.
set fillers {}
foreach flavor $vt_flavors {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
connect_supplies
check_placement -report_file_name $build/reports/final_placement.rpt

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

drt::check_drc -output_file $build/reports/final_drc.rpt
set file [open $build/reports/final_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file

set antennas [check_antennas -report_file $build/reports/final_antennas.rpt]
set faults   [check_wiring]
set report [open $build/reports/final_checks.txt w]
puts $report [format "%-28s %8d" "router check markers" $markers]
puts $report [format "%-28s %8d" "antenna violations" $antennas]
puts $report [format "%-28s %8d" "wiring faults" $faults]
close $report
if {$markers > 0 || $antennas > 0 || $faults > 0} {
    error "final checks failed, see $build/reports/final_checks.txt"
}

# ------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------

write_db      $build/11_final.odb
write_def     $build/11_final.def
write_verilog -remove_cells [concat $fillers $tap_master] $build/11_final.v

extract 11_final

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_stage final
report_clock_regions $build/reports/final_clock.txt
report_design_area >> $build/reports/final.txt
report_cell_usage > $build/reports/final_cells.txt
