# ------------------------------------------------------------------
# scan_swap.tcl    replace every flop by its scan twin
# ------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

# DFFHQNxN and SDFHxN share CLK, D and QN. The masters differ in pin
# count, so each flop is made anew under its own name on the same nets.
# SE joins scan_en here, and SI stays open until the chains are
# stitched after global placement.
set db       [ord::get_db]
set scan_en  [[$block findBTerm scan_en] getNet]
set swapped  0
set by_twin  [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regsub {^DFFHQN(x[0-9]+)_} $master_name {SDFH\1_} twin_name]} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "no scan twin $twin_name for [$inst getName]"
    }

    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_en

    dict incr by_twin $twin_name
    incr swapped
}
connect_supplies

# Any other register would be missing from the chains.
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[$master isSequential] && ![string match SDFH* [$master getName]]} {
        lappend left "[$inst getName] ([$master getName])"
    }
}
if {[llength $left] > 0} {
    error "[llength $left] registers have no scan twin, such as [lindex $left 0]"
}

set report [open $build/reports/scan_swap.txt w]
puts $report [format "%-28s %8d" "flops swapped" $swapped]
dict for {twin count} $by_twin {
    puts $report [format "%-28s %8d" $twin $count]
}
close $report
puts [exec cat $build/reports/scan_swap.txt]

write_db $build/3_scan_swap.odb
