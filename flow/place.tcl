# ------------------------------------------------------------------
# place.tcl    repair and detailed placement at SS
# ------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

# The constraints hold scan_en, scan_mode and scan_in by case analysis,
# and repair_design leaves such nets alone without -case_ports.
estimate_parasitics -placement
repair_design -case_ports

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

detailed_placement
improve_placement
check_placement
connect_supplies

# ------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------

# Every SE pin must hang on the tree below the scan_en port, through
# buffers and inverters only. Spare flip-flops have SE tied low and are
# counted apart.
set nets       [list [[$block findBTerm scan_en] getNet]]
set se_pins    0
set tree_cells 0
set fanout_max 0
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set fanout_max [expr {max($fanout_max, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
            incr tree_cells
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[$inst getMaster] getName]]} {
            incr se_pins
        }
    }
}
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set driver [[[$inst findITerm SE] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        incr spare_flops
    } else {
        incr flops
    }
}
if {$se_pins != $flops} {
    error "scan_en reaches $se_pins SE pins of $flops scan flops"
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
set reports $build/reports
report_worst_slack -max -digits 1 > $reports/place.txt
report_tns -digits 1 >> $reports/place.txt
report_worst_slack -min -digits 1 >> $reports/place.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place.txt
report_design_area >> $reports/place.txt
report_cell_usage >> $reports/place.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $reports/place.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} > $reports/place_paths.txt
report_failing_paths -format tsv -file $reports/place_failing.tsv

# Gaps in the constraints, which sign-off judges
check_setup -verbose > $reports/place_constraints.txt

# Worst paths of each group with their depth in cells, the logic
# depth leaving out buffers and inverters
set table [open $reports/place_worst.txt w]
puts $table [format "%-12s %9s %6s %6s  %s" group "slack/ps" cells logic "start -> end"]
foreach group {clk_core clk_aon {path delay}} {
    foreach path_end [find_timing_paths -path_delay max -path_group [list $group] \
                          -group_path_count 15 -endpoint_path_count 1] {
        set start [$path_end startpoint]
        set cells 0
        set logic 0
        foreach pin [[$path_end path] pins] {
            if {$pin eq $start} break
            if {[get_property $pin direction] ne "output"} continue
            incr cells
            if {![regexp {^(BUF|INV|HB)} [get_property [$pin instance] ref_name]]} { incr logic }
        }
        puts $table [format "%-12s %9.1f %6d %6d  %s -> %s" [string map {" " _} $group] \
            [expr {[$path_end slack] * 1e12}] $cells $logic \
            [get_full_name $start] [get_full_name [$path_end endpoint]]]
    }
}
close $table

set table [open $reports/place.txt a]
puts $table [format "%-28s %8d" "scan_en flop SE pins" $se_pins]
puts $table [format "%-28s %8d" "scan_en tree cells" $tree_cells]
puts $table [format "%-28s %8d" "scan_en largest fanout" $fanout_max]
puts $table [format "%-28s %8d" "spare flops, SE tied" $spare_flops]
close $table

puts [exec cat $reports/place.txt]
puts [exec cat $reports/place_worst.txt]

write_db      $build/6_place.odb
write_def     $build/6_place.def
write_verilog $build/6_place.v
