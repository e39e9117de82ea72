# ------------------------------------------------------------------
# pdn.tcl    well taps and power grid
# ------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

tapcell \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -distance       $tap_distance \
    -halo_width_x   $halo \
    -halo_width_y   $halo

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
connect_supplies
set_voltage_domain -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# M8 straps sit in the gaps between the M6 pairs, so that the stacked
# vias from M5 up to M8 never land on an M6 strap of the other net.
# M8 and M9 have the pitch of M5 and M6, so that each bump's pad meets
# at least two M9 straps of its net.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_stack -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_mesh

# ------------------------------------------------------------------
# SRAM supply pins
# ------------------------------------------------------------------

# The core M5 straps run over each SRAM and take its M4 supply pins.
define_pdn_grid -name sram -macro -cells $sram_master -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen -failed_via_report $build/reports/pdn_failed_vias.txt

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# ------------------------------------------------------------------
# Every SRAM supply pin on a via
# ------------------------------------------------------------------

set unreached 0
set shapes    0
foreach net_name {VDD VSS} {
    set vias {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getName] eq "M4"} {
                lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        foreach geometry [[$inst findITerm $net_name] getGeometries] {
            lassign $geometry layer rect
            incr shapes
            set hits 0
            foreach via $vias {
                lassign $via x0 y0 x1 y1
                if {$x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
                    incr hits
                }
            }
            if {$hits == 0} { incr unreached }
        }
    }
}
puts "SRAM supply pin shapes without a via to the grid: $unreached of $shapes"
if {$unreached > 0} {
    error "$unreached SRAM supply pin shapes do not reach the grid"
}

write_db $build/2_pdn.odb
