# ------------------------------------------------------------------
# cts.tcl    clock tree, SRAM clocks and repair after the tree
# ------------------------------------------------------------------

set ::clock_tree_built 0
source [file join [file dirname [info script]] route_session.tcl]
read_mode func

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------
# Clock root at the south centre
# ------------------------------------------------------------------

# The root muxes are the cells on the clk_core and clk_aon ports, each
# with the inverter on its select input. The regional gates are the
# ICG cells at the top level. Unit gates inside the units stay where
# placement put them.
proc select_inverter {mux} {
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match INV* [[[$driver getInst] getMaster] getName]]} {
                return [$driver getInst]
            }
        }
    }
    error "[$mux getName] has no select inverter"
}

# The first cell behind a port that is no buffer
proc port_logic {port} {
    set net [[$::block findBTerm $port] getNet]
    while {1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm Y] getNet]
    }
}

set core_mux [port_logic clk_core]
set aon_mux  [port_logic clk_aon]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^u_\w+_gate\.} [$inst getName]]} {
        lappend gates $inst
    }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
if {[llength $gates] != 3} {
    error "found [llength $gates] regional clock gates, expected 3"
}

# Cells go into the lowest rows, side by side from the clk_core pin
# outward, on sites clear of the taps. Other cells give way in the
# legalization that follows.
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set rows {}
foreach row [$block getRows] {
    lappend rows [list [[$row getBBox] yMin] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 $rows]

set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && [$box yMin] < [lindex $rows 4 0] && abs([$box xMin] - $pin_x) < 30 * $dbu} {
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc place_at_root {inst row_index x} {
    lassign [lindex $::rows $row_index] y orientation site
    set master [$inst getMaster]
    for {set step 0} {$step < 400} {incr step} {
        foreach side {1 -1} {
            set left [expr {($x / $site + $side * $step) * $site}]
            set right [expr {$left + [$master getWidth]}]
            set top [expr {$y + [$master getHeight]}]
            set clash 0
            foreach box $::taken {
                lassign $box x0 y0 x1 y1
                if {$left < $x1 && $right > $x0 && $y < $y1 && $top > $y0} { set clash 1; break }
            }
            if {$clash} continue
            $inst setOrient $orientation
            $inst setLocation $left $y
            $inst setPlacementStatus FIRM
            lappend ::taken [list $left $y $right $top]
            return $right
        }
    }
    error "no free site for [$inst getName] near the clock root"
}

set next_x [place_at_root $core_mux 0 $pin_x]
set next_x [place_at_root [select_inverter $core_mux] 0 $next_x]
set next_x [place_at_root $aon_mux 0 $next_x]
place_at_root [select_inverter $aon_mux] 0 $next_x
set gate_x [expr {$pin_x - [[[lindex $gates 0] getMaster] getWidth] * 3 / 2}]
foreach gate $gates {
    set gate_x [place_at_root $gate 1 $gate_x]
}

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

buffer_bare_ports
connect_supplies
detailed_placement

# ------------------------------------------------------------------
# SRAM clocks off the tree
# ------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own,
# clocked well before the registers. Their clock pins come off here
# and hang on the replay tree once it is built.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
        [$inst findITerm clk] disconnect
    }
}

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

# SLVT buffers keep the insertion near 250 ps at SS from the south
# centre to the north corners, where RVT ones gave over 350.
set clock_buffers {
    BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
}
set max_skew 40

estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list       $clock_buffers \
    -max_skew       $max_skew \
    -apply_ndr      none \
    -no_gate_clones

# ------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------

# Every clock net that reaches no register or SRAM is trunk. It gets
# double width and spacing on M6 and M7, the layers it is held to.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}

set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]))} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        lappend trunk_nets [$net getName]
    }
}
puts "Trunk nets with the double rule: [llength $trunk_nets]"

# ------------------------------------------------------------------
# SRAM clocks on the replay tree
# ------------------------------------------------------------------

# Each SRAM gets a buffer of its own beside the nearest leaf buffer of
# the replay tree, on that leaf's input net, so that its clock arrives
# with the registers of its channel.
set replay_gate ""
foreach gate $gates {
    if {[string match *replay* [$gate getName]]} { set replay_gate $gate }
}
set leaves {}
set nets [list [[$replay_gate findITerm GCLK] getNet]]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        set drives_register 0
        foreach load [$output getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} { set drives_register 1 }
        }
        if {$drives_register} {
            lappend leaves $inst
        } else {
            lappend nets $output
        }
    }
}
if {[llength $leaves] == 0} {
    error "the replay tree has no leaf buffers"
}

foreach sram $srams {
    set pin [[$sram findITerm clk] getBBox]
    set nearest ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set name   [regsub -all {\W+} [$sram getName] _]
    set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_$name"]
    set net    [odb::dbNet_create $block "clknet_$name"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    [$sram findITerm clk] connect $net

    # Beside the pin, on the channel side of the SRAM
    set sram_box [$sram getBBox]
    set x [expr {[$pin xMin] < [$sram_box xCenter] ? [$sram_box xMin] - 2 * $dbu - [[$buffer getMaster] getWidth] : [$sram_box xMax] + 2 * $dbu}]
    $buffer setLocation $x [$pin yMin]
    $buffer setPlacementStatus PLACED
}
connect_supplies
detailed_placement

# ------------------------------------------------------------------
# Port budgets from the tree
# ------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc -mode func [dict get $sdc_files func]
read_mode shift

# ------------------------------------------------------------------
# clk_scan to the root muxes
# ------------------------------------------------------------------

# clk_scan is a clock in shift mode only, so neither the tree nor the
# repairs buffer its way from the west edge to the root. Repeaters go
# in by hand, evenly along it.
set scan_repeater  BUFx6f_ASAP7_75t_SL
set repeater_reach 60.0

set scan_buffer [[lindex [[[$block findBTerm clk_scan] getNet] getITerms] 0] getInst]
lassign [$scan_buffer getLocation] from_x from_y
lassign [$core_mux getLocation] to_x to_y
set length  [microns [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]]
set repeats [expr {int(ceil($length / $repeater_reach)) - 1}]
for {set index 1} {$index <= $repeats} {incr index} {
    set share [expr {double($index) / ($repeats + 1)}]
    set x [microns [expr {$from_x + $share * ($to_x - $from_x)}]]
    set y [microns [expr {$from_y + $share * ($to_y - $from_y)}]]
    set scan_net [[$core_mux findITerm B1] getNet]
    insert_buffer -net [$scan_net getName] -buffer_cell $scan_repeater -location [list $x $y] \
        -buffer_name clk_scan_repeater_$index -net_name clk_scan_net_$index
}
puts "clk_scan repeaters: $repeats over [format %.0f $length] um"
connect_supplies
detailed_placement

# ------------------------------------------------------------------
# Repair at SS and FF
# ------------------------------------------------------------------

set setup_margin_cts 10
set hold_margin_cts  10

estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin_cts
hold_repair $hold_margin_cts
buffer_bare_ports
detailed_placement
check_placement
connect_supplies

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_stage cts
report_clock_regions $build/reports/cts_clock.txt
report_cts -out_file $build/reports/cts_tree.txt
report_cell_usage > $build/reports/cts_cells.txt

write_db $build/7_cts.odb
