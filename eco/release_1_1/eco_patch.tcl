# ------------------------------------------------------------------
# eco_patch.tcl    functional patch and spare cells on the routed block
# ------------------------------------------------------------------

source [file join [file dirname [info script]] route_session.tcl]
source $flow_dir/eco_settings.tcl
read_mode func
read_mode shift

lassign [split $signal_layers -] bottom_layer top_layer
set db [ord::get_db]

proc microns {value} {
    return [expr {round($value * $::dbu)}]
}

# Names of the netlists escape brackets in the database
proc find_object {kind name} {
    set find [expr {$kind eq "net" ? "findNet" : "findInst"}]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$::block $find $candidate]
        if {$object ne "NULL"} { return $object }
    }
    error "no $kind $name in the routed database"
}

# ------------------------------------------------------------------
# Start
# ------------------------------------------------------------------

remove_fillers
set start_names [dict create]
foreach inst [$block getInsts] {
    dict set start_names [$inst getName] 1
}
global_route -start_incremental

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] 1
    }
}

# ------------------------------------------------------------------
# Patch cells
# ------------------------------------------------------------------

source $::env(ECO_PATCH)

# A constant input gets a tie cell of its own, placed with the patch
set new_nets [dict create]
set patch_cells {}
proc patch_net {source} {
    lassign $source kind name
    switch $kind {
        net { return [find_object net $name] }
        new {
            if {![dict exists $::new_nets $name]} {
                dict set ::new_nets $name [odb::dbNet_create $::block $name]
            }
            return [dict get $::new_nets $name]
        }
        constant {
            set index [llength $::patch_cells]
            set master [expr {$name eq "1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
            set tie [odb::dbInst_create $::block [$::db findMaster $master] eco11_tie_$index]
            set net [odb::dbNet_create $::block eco11_constant_$index]
            [$tie findITerm [expr {$name eq "1" ? "H" : "L"}]] connect $net
            lappend ::patch_cells $tie
            return $net
        }
        default { error "patch source $source is not handled" }
    }
}

foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin source} $pins {
        set net [patch_net $source]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend patch_cells $inst
}

# The end points move to the copied cones
set freed {}
foreach entry $eco_reconnect {
    lassign $entry inst_name pin source
    set iterm [[find_object inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $source]
    touch [$iterm getNet]
    touch $old
    lappend freed [$old getName]
}

# ------------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------------

# A gate goes once none of its outputs is read. Registers, macros and
# clock gates stay, whatever they drive.
proc read_by_anything {net} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

set removed {}
set queue $freed
while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [read_by_anything $net]} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
        continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] || [$driver isDoNotTouch]} continue
    set dead 1
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [read_by_anything [$iterm getNet]]} { set dead 0 }
    }
    if {!$dead} continue
    set outputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs $other
        } else {
            touch $other
            lappend queue [$other getName]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach other $outputs {
        dict unset touched [$other getName]
        odb::dbNet_destroy $other
    }
}

# ------------------------------------------------------------------
# Placement of the patch
# ------------------------------------------------------------------

# Each copied cell starts at the mean of the cells that it meets, the
# placed ones first, and legalization takes it to the nearest free
# sites.
set placed [dict create]
set patch_names [dict create]
foreach inst $patch_cells { dict set patch_names [$inst getName] 1 }
for {set pass 0} {$pass < 20 && [dict size $placed] < [llength $patch_cells]} {incr pass} {
    foreach inst $patch_cells {
        if {[dict exists $placed [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set other_name [$neighbour getName]
                set known [expr {![dict exists $patch_names $other_name] || [dict exists $placed $other_name]}]
                if {!$known} continue
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
if {[dict size $placed] < [llength $patch_cells]} {
    error "[expr {[llength $patch_cells] - [dict size $placed]}] patch cells meet no placed cell"
}

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Groups sit in every channel between the banks of a pair, in the
# decoder band south of the SRAM row and in the west strip. Inputs are
# tied low, outputs are left open, and the cells are kept from repair.
set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams [$inst getBBox] }
}
set srams [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $srams]
set row_bottom [tcl::mathfunc::min {*}[lmap box $srams {$box yMin}]]
set row_middle [expr {($row_bottom + [$core yMax]) / 2}]

set centres {}
set index 0
foreach left [lrange $srams 0 end-1] right [lrange $srams 1 end] {
    if {[$right xMin] - [$left xMax] > [microns 10.0]} {
        lappend centres [list channel$index [expr {([$left xMax] + [$right xMin]) / 2}] $row_middle]
        incr index
    }
}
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
# The west group sits on the sideband's cells
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string match ${spare_west_unit}.* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
}
if {[llength $xs] == 0} { error "no cell of $spare_west_unit for the west spare group" }
lappend centres [list west \
    [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]

set spare_cells {}
set spare_report {}
foreach centre $centres {
    lassign $centre group cx cy
    set tie_net [odb::dbNet_create $block spare_${group}_low]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${group}_tie]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    set number 0
    foreach {master_name count} $spare_group {
        set master [$db findMaster $master_name]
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

    # A square around the centre, legalized below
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
    touch $tie_net
    lappend spare_cells {*}$members
    lappend spare_report [list $group [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [llength $members]]
}

# ------------------------------------------------------------------
# Legalization and repair
# ------------------------------------------------------------------

# Every cell of the start stays where it is and as it is. The copied
# cones come with the drive strengths of synthesis and no buffering, so
# they are repaired with the start cells held. The setup margin lies
# below the worst slack of release 1.0 (64.1 ps in the flow), so that
# only paths through the patch are worked on.
set patch_setup_margin 60
proc new_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_names [$inst getName]]} { lappend cells $inst }
    }
    return $cells
}

proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set status [$inst getPlacementStatus]
        if {[dict exists $::start_names [$inst getName]] && $status ni {FIXED LOCKED}} {
            $inst setPlacementStatus LOCKED
            lappend locked [list $inst $status]
        }
    }
    detailed_placement
    foreach entry $locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
}

legalize
connect_supplies

# Cells and nets of the start are held, so that repair sizes and
# buffers only the patch. Parasitics of the start's nets are estimates
# here and would call for repairs that routing does not need.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set patch_nets [dict create]
foreach inst $patch_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} { dict set patch_nets [$net getName] 1 }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $patch_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $patch_setup_margin
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

legalize
connect_supplies
check_placement -verbose

# ------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------

set added [new_cells]
foreach inst $added {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $build/reports/patch_drc.rpt \
    -verbose              1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    error "$violations router violations after the patch, see $build/reports/patch_drc.rpt"
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

extract 12_patch
report_stage patch

set file [open $build/reports/patch_cells.txt w]
puts $file [format "%-28s %8d" "patch cells copied" [llength $patch_cells]]
puts $file [format "%-28s %8d" "cells added with repair" [expr {[llength $added] - [llength $patch_cells] - [llength $spare_cells]}]]
puts $file [format "%-28s %8d" "gates removed" [llength $removed]]
puts $file [format "%-28s %8d" "spare cells added" [llength $spare_cells]]
puts $file [format "%-28s %8d" "nets routed again" [dict size $touched]]
puts $file "\nSpare groups (centre x/um, y/um, cells):"
foreach entry $spare_report {
    puts $file [format "  %-10s %8.1f %8.1f %4d" {*}$entry]
}
puts $file "\nGates removed:"
foreach name [lsort $removed] {
    puts $file "  $name"
}
close $file
puts [exec cat $build/reports/patch_cells.txt]

write_db $build/12_patch.odb
