# ------------------------------------------------------------------
# spares.tcl    spare cell groups on the globally placed block
# ------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

proc microns {value} {
    return [expr {round($value * $::dbu)}]
}

# ------------------------------------------------------------------
# Group centres
# ------------------------------------------------------------------

set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams [$inst getBBox] }
}
set srams [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $srams]
set row_bottom [tcl::mathfunc::min {*}[lmap box $srams {$box yMin}]]
set row_middle [expr {($row_bottom + [$core yMax]) / 2}]

# Channels between the banks of a pair
set centres {}
set index 0
foreach left [lrange $srams 0 end-1] right [lrange $srams 1 end] {
    if {[$right xMin] - [$left xMax] > [microns $spare_channel_min]} {
        lappend centres [list channel$index [expr {([$left xMax] + [$right xMin]) / 2}] $row_middle]
        incr index
    }
}
if {$index != $sram_pairs} {
    error "found $index channels in the SRAM row, expected $sram_pairs"
}

# Decoder band south of the SRAM row
set band_height [expr {$row_bottom - [$core yMin]}]
set core_width  [expr {[$core xMax] - [$core xMin]}]
set index 0
foreach row $spare_band_rows {
    foreach column $spare_band_columns {
        lappend centres [list band$index \
            [expr {round([$core xMin] + $column * $core_width)}] \
            [expr {round([$core yMin] + $row * $band_height)}]]
        incr index
    }
}

# West strip, at the mean of the sideband's placed cells
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string match ${spare_west_unit}.* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
}
if {[llength $xs] == 0} {
    error "no cell of $spare_west_unit for the west spare group"
}
lappend centres [list west \
    [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

# Every input, the flip-flops' clock, scan enable and scan input too,
# is tied low by the group's own tie cell and every output stays open.
# The tie net is held with the cells, so that no repair buffers it.
set db [ord::get_db]
set spare_count 0
set report [open $build/reports/spares.txt w]
puts $report [format "%-10s %9s %9s %6s" group "x/um" "y/um" cells]
foreach centre $centres {
    lassign $centre group cx cy
    set tie_net [odb::dbNet_create $block spare_${group}_low]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${group}_tie]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    set number 0
    foreach {master_name count} $spare_group {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name"
        }
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master [format "spare_%s_%02d" $group $number]]
            incr number
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                    $iterm connect $tie_net
                }
            }
            lappend members $inst
        }
    }
    $tie_net setDoNotTouch 1

    # A square around the centre, legalized with the rest of the block
    set side [expr {int(ceil(sqrt([llength $members])))}]
    set step [microns [expr {2.0 * $spare_spread / $side}]]
    set k 0
    foreach inst $members {
        set x [expr {$cx - [microns $spare_spread] + ($k % $side) * $step}]
        set y [expr {$cy - [microns $spare_spread] + ($k / $side) * $step}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr k
    }
    incr spare_count [llength $members]
    puts $report [format "%-10s %9.1f %9.1f %6d" $group [expr {double($cx) / $dbu}] \
        [expr {double($cy) / $dbu}] [llength $members]]
}
puts $report [format "%-10s %9s %9s %6d" total "" "" $spare_count]
close $report
puts [exec cat $build/reports/spares.txt]

connect_supplies

write_db $build/5_1_spares.odb
