# ------------------------------------------------------------------
# scan_stitch.tcl    scan chains by placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

# ------------------------------------------------------------------
# Registers by clock root
# ------------------------------------------------------------------

# Walks forward from a clock port through muxes, gates and buffers,
# and returns the scan flops whose CLK it reaches.
proc clock_sinks {port} {
    set sinks {}
    set seen  [dict create]
    set nets  [list [[$::block findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[string match SDFH* [$master getName]]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} { lappend sinks $inst }
            } elseif {![$master isBlock] && ![$master isSequential]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $sinks
}

set domain [dict create]
foreach port {clk_core clk_aon} {
    foreach inst [clock_sinks $port] {
        dict set domain [$inst getName] $port
    }
}

set core_flops {}
set aon_flops  {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $domain $name]} {
        error "scan flop $name is reached by neither clk_core nor clk_aon"
    }
    set box [$inst getBBox]
    set entry [list $inst [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    if {[dict get $domain $name] eq "clk_aon"} {
        lappend aon_flops $entry
    } else {
        lappend core_flops $entry
    }
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

# Flops are taken in bands of rows, west to east and back, so that a
# chain covers a compact patch of the die. Each list is then cut into
# chains of equal length.
proc serpentine {flops band} {
    set keyed {}
    foreach entry $flops {
        lassign $entry inst x y
        set row [expr {int(floor($y / $band))}]
        set key [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keyed [list $row $key $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    return $order
}

proc split_chains {order count} {
    set chains {}
    set total  [llength $order]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        lappend chains [lrange $order $first $last]
    }
    return $chains
}

set aon_count  [expr {max(1, int(ceil([llength $aon_flops] / double($scan_chain_max))))}]
set core_count [expr {$scan_chains - $aon_count}]
set chains [concat \
    [split_chains [serpentine $core_flops $scan_band] $core_count] \
    [split_chains [serpentine $aon_flops $scan_band] $aon_count]]

# A chain that ends on a synchronizer's first stage would put the
# crossing straight onto a scan output, so such a flop moves back.
set ordered {}
foreach chain $chains {
    if {[llength $chain] > $scan_chain_max} {
        error "a chain of [llength $chain] flops exceeds $scan_chain_max"
    }
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match $sync_first_stage [[lindex $chain $index] getName]]} break
    }
    if {$index < 0} {
        error "a chain holds only synchronizer first stages"
    }
    if {$index != $last} {
        set keep  [lindex $chain $index]
        set chain [concat [lreplace $chain $index $index] [list $keep]]
    }
    lappend ordered $chain
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

# Returns the net on a flop's QN, made if the flop drives nothing.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName].scan_q"]
        $iterm connect $net
    }
    return $net
}

# scan_out is tied low in the netlist, through buffers or not. The tie
# comes off, and the last flop drives the port through an AND with
# scan_en, so that scan_out stays low in functional use as the
# constraints expect.
proc connect_scan_out {chain last_flop} {
    set bterm    [$::block findBTerm "scan_out\[$chain\]"]
    set load     $bterm
    set port_net [$bterm getNet]
    while {1} {
        set driver "NULL"
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} {
            error "scan_out\[$chain\] has no driver to replace"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} break
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {![string match BUF* $master] || [llength $inputs] != 1} {
            error "scan_out\[$chain\] is driven by $master, not by a tie"
        }
        set load     [lindex $inputs 0]
        set port_net [$load getNet]
    }

    set gate [odb::dbInst_create $::block [[ord::get_db] findMaster $::scan_out_gate] "scan_out_gate_$chain"]
    # The net must not share the gate's name, or netlist readers refuse
    # the written Verilog.
    set gate_net [odb::dbNet_create $::block "scan_out_gated_$chain"]
    [$gate findITerm A] connect [output_net $last_flop]
    [$gate findITerm B] connect [[$::block findBTerm scan_en] getNet]
    [$gate findITerm Y] connect $gate_net
    $gate setLocation {*}[$last_flop getLocation]
    $gate setPlacementStatus PLACED

    $load disconnect
    $load connect $gate_net
    if {[llength [$port_net getITerms]] + [llength [$port_net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $port_net
    }
}

set list_file [open $build/scan_chains.txt w]
puts $list_file "# chain order instance clock"
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $ordered $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order 0
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
        puts $list_file [format "%2d %4d %s %s" $chain $order [string map {\\ ""} [$inst getName]] [dict get $domain [$inst getName]]]
        incr order
    }
    connect_scan_out $chain [lindex $flops end]
    lappend lengths [llength $flops]
}
close $list_file
connect_supplies

set report [open $build/reports/scan_stitch.txt w]
puts $report [format "%-28s %8d" "clk_core flops" [llength $core_flops]]
puts $report [format "%-28s %8d" "clk_aon flops" [llength $aon_flops]]
puts $report [format "%-28s %8d" "clk_core chains" $core_count]
puts $report [format "%-28s %8d" "clk_aon chains" $aon_count]
puts $report [format "%-28s %8d" "longest chain" [tcl::mathfunc::max {*}$lengths]]
puts $report [format "%-28s %8d" "shortest chain" [tcl::mathfunc::min {*}$lengths]]
close $report
puts [exec cat $build/reports/scan_stitch.txt]

write_db $build/5_scan_stitch.odb
