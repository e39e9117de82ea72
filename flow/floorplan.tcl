# ------------------------------------------------------------------
# floorplan.tcl    outline, SRAM row and pins
# ------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------
# Outline from the netlist
# ------------------------------------------------------------------

# Flops are counted as their scan twins, which replace them after the
# floorplan.
set db        [ord::get_db]
set cell_area 0.0
set sram_area 0.0
set srams     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_} twin]} {
        set master [$db findMaster $twin]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq $sram_master} {
        set sram_area [expr {$sram_area + $area}]
        lappend srams $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $srams] != 2 * $sram_pairs} {
    error "found [llength $srams] $sram_master instances, expected [expr {2 * $sram_pairs}]"
}

set sram_master_db [$db findMaster $sram_master]
set sram_width     [microns [$sram_master_db getWidth]]
set sram_height    [microns [$sram_master_db getHeight]]
foreach lib [$db getLibs] {
    set tech_site [$lib findSite $site]
    if {$tech_site ne "NULL"} break
}
set site_width     [microns [$tech_site getWidth]]
set row_height     [microns [$tech_site getHeight]]

set core_width [expr {sqrt(($cell_area + $sram_area) / $utilization * $aspect_ratio)}]
set row_width  [expr {2 * $sram_pairs * $sram_width}]
set width_min  [expr {$row_width + $sram_pairs * ($strip_min + 2 * $halo)}]
if {$core_width < $width_min} {
    puts "Core of [format %.1f $core_width] um is narrower than the SRAM row needs, widened to [format %.1f $width_min] um"
    set core_width $width_min
}

# The core height is a multiple of eight rows (2.16 um), so that SRAMs
# flush with the north edge have their pins on M4 tracks. The width then
# takes up the rounding.
set row_step 8
set rows  [expr {$row_step * max(1, round($core_width / $aspect_ratio / $row_height / $row_step))}]
set core_height [expr {$rows * $row_height}]
set core_width  [expr {max($width_min, ($cell_area + $sram_area) / $utilization / $core_height)}]
set sites [expr {int(ceil($core_width / $site_width))}]

# The outline was frozen with the RTL. Later netlists keep it, and the
# starting utilization moves with their cell area instead.
if {$sites != $frozen_sites || $rows != $frozen_rows} {
    puts "Netlist asks for $sites sites by $rows rows, outline kept at $frozen_sites by $frozen_rows"
}
set sites       $frozen_sites
set rows        $frozen_rows
set core_height [expr {$rows * $row_height}]

# The die keeps the outline's aspect ratio exactly. Rows fix the core
# height in steps of eight, so the east and west margins take up the
# difference.
set die_height  [expr {$rows * $row_height + 2 * $core_margin}]
set side_margin [expr {($aspect_ratio * $die_height - $sites * $site_width) / 2.0}]
set side_margin [expr {max($core_margin, round($side_margin * $dbu) / double($dbu))}]
initialize_floorplan -site $site -sites $sites -rows $rows \
    -core_space [list $core_margin $core_margin $side_margin $side_margin]
source $platform/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal $signal_layers

set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set start_utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]

# ------------------------------------------------------------------
# SRAM row
# ------------------------------------------------------------------

# Pair k holds slice k: bank 0 mirrored so that its pins face east,
# the channel, then bank 1 with its pins facing west.
set channel    [expr {($core_width - $row_width) / $sram_pairs}]
set pair_pitch [expr {2 * $sram_width + $channel}]
set sram_y     [expr {$core_uy - $sram_height}]
set placed     {}
foreach inst $srams {
    set name [$inst getName]
    if {![regexp $slice_pattern $name -> slice] || ![regexp $bank_pattern $name -> bank]} {
        error "cannot tell slice and bank of $name"
    }
    if {$slice >= $sram_pairs || $bank > 1 || [lsearch $placed $slice.$bank] >= 0} {
        error "slice $slice bank $bank of $name is out of range or taken twice"
    }
    lappend placed $slice.$bank
    set x [expr {$core_lx + $slice * $pair_pitch + $bank * ($sram_width + $channel)}]
    set x [expr {round($x * $dbu) / double($dbu)}]
    set orientation [expr {$bank == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $sram_y] -orientation $orientation

    set box [$inst getBBox]
    if {[$box yMax] != [$core yMax] || abs([microns [$box xMin]] - $x) > 0.0005} {
        error "$name moved off its slot to ([microns [$box xMin]], [microns [$box yMin]])"
    }
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Every signal pin takes its layer and box from the routed layout of
# release 1.0, so that the block stays a drop-in replacement. place_pins
# would place them anew from the netlist's connections. In that layout
# the pins are grouped by port name: data buses by slice, tl_* controls
# over the middle channel, pcs_* controls at the south centre, clk_core
# at the south edge centre and the rest on the west edge below the SRAM
# row.
source [file join [file dirname [info script]] frozen_pins.tcl]
if {$frozen_pin_units != $dbu} {
    error "frozen pins are in units of $frozen_pin_units a micron, the design in $dbu"
}

set tech [$db getTech]
set pinned [dict create]
foreach entry $frozen_pins {
    lassign $entry name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pin $name of release 1.0 is no port of the netlist"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
    dict set pinned $name 1
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $pinned [$bterm getName]]} {
        error "port [$bterm getName] has no pin in release 1.0"
    }
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

set die [$block getDieArea]
set report [open $build/reports/floorplan.txt w]
puts $report [format "%-28s %10.3f %10.3f" "die width height (um)" [microns [$die dx]] [microns [$die dy]]]
puts $report [format "%-28s %10d" "signal pins as release 1.0" [dict size $pinned]]
puts $report [format "%-28s %10.3f %10.3f" "core width height (um)" $core_width $core_height]
puts $report [format "%-28s %10.1f" "core area (um2)" [expr {$core_width * $core_height}]]
puts $report [format "%-28s %10.1f" "cell area with scan (um2)" $cell_area]
puts $report [format "%-28s %10.1f" "SRAM area (um2)" $sram_area]
puts $report [format "%-28s %10.4f" "starting utilization" $start_utilization]
puts $report [format "%-28s %10.3f" "minimum core width (um)" $width_min]
puts $report [format "%-28s %10.3f" "channel width (um)" $channel]
close $report
puts [exec cat $build/reports/floorplan.txt]

write_db $build/1_floorplan.odb
