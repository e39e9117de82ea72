# ------------------------------------------------------------------
# global_place.tcl    timing-driven global placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

# ------------------------------------------------------------------
# North port registers
# ------------------------------------------------------------------

# Every north port is registered at the north end of its slice's
# channel, and the control ports in the middle channel, so that no
# north port is driven or sampled from across the SRAM row. A region
# holds the registers that a port reaches through buffers and inverters
# alone.
proc port_registers {port} {
    set bterm [$::block findBTerm $port]
    set nets  [list [$bterm getNet]]
    set flops {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin in {D QN}} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set other [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
                if {$pin ne $other} {
                    lappend nets [[$inst findITerm $other] getNet]
                }
            }
        }
    }
    return $flops
}

set srams [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    regexp $slice_pattern [$inst getName] -> slice
    regexp $bank_pattern [$inst getName] -> bank
    dict set srams $slice.$bank [$inst getBBox]
}
set core_top [[$block getCoreArea] yMax]

set north_controls {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[string match tl_* $port] && ![regexp {^tl_(tx|rx)_data\[} $port]} {
        lappend north_controls $port
    }
}

set report [open $build/reports/north_registers.txt w]
for {set slice 0} {$slice < $sram_pairs} {incr slice} {
    set left  [expr {[[dict get $srams $slice.0] xMax] + round($halo * $dbu)}]
    set right [expr {[[dict get $srams $slice.1] xMin] - round($halo * $dbu)}]
    set name  north_slice_$slice
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left [expr {$core_top - round($north_band * $dbu)}] $right $core_top

    set ports {}
    for {set bit [expr {128 * $slice}]} {$bit < 128 * ($slice + 1)} {incr bit} {
        lappend ports "tl_tx_data\[$bit\]" "tl_rx_data\[$bit\]"
    }
    if {$slice == $sram_pairs / 2} {
        set ports [concat $ports $north_controls]
    }
    set members 0
    foreach port $ports {
        foreach inst [port_registers $port] {
            if {[$inst getRegion] eq "NULL"} {
                $region addInst $inst
                incr members
            }
        }
    }
    puts $report [format "%-16s %6d registers" $name $members]
}
close $report
puts [exec cat $build/reports/north_registers.txt]

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build/reports/global_place.txt
report_tns -digits 1 >> $build/reports/global_place.txt
report_checks -path_delay max -group_path_count 5 -format end >> $build/reports/global_place.txt
puts [exec cat $build/reports/global_place.txt]

write_db $build/4_global_place.odb
write_verilog $build/4_global_place.v
