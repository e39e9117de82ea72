# ------------------------------------------------------------------
# route_session.tcl    libraries, modes and corners after placement
# ------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set_thread_count $::env(THREADS)
set build $::env(PNR_BUILD)
file mkdir $build/reports

# ------------------------------------------------------------------
# Libraries at SS and FF
# ------------------------------------------------------------------

# The SRAM has a typical view only, so both corners take it and the
# constraints derate it. The timing views are written with one corner
# in the session (PNR_CORNERS), because a second one would lend its
# clock-to-output to the first.
set corners [expr {[info exists ::env(PNR_CORNERS)] ? $::env(PNR_CORNERS) : {ss ff}}]
set lib_dir $platform/lib/NLDM
foreach corner $corners {
    set pvt [string toupper $corner]
    set corner_libs($corner) {}
    foreach flavor $vt_flavors {
        set vt ${flavor}VT
        lappend corner_libs($corner) \
            $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
    }
    foreach lib $corner_libs($corner) {
        read_liberty $lib
    }
}
read_liberty $lib_dir/$sram_master.lib
foreach corner $corners {
    lappend corner_libs($corner) $lib_dir/$sram_master.lib
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_db $::env(PNR_INPUT)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $platform/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops drop
# analysis. Values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $dont_use_cells

# Nets of the clock tree that reach no register run on the trunk
# layers, the leaves on the signal layers.
set clock_trunk_layers M6-M7
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

# Each mode is timed at both corners. The clock tree stage reads the
# func constraints alone, because clk_scan would otherwise get a tree
# of its own through the root muxes.
set sdc_files [dict create func $::env(PNR_SDC) shift $::env(PNR_SDC_SHIFT)]

# The scenes come first, because the constraints measure the mean
# clock arrival in them.
proc read_mode {mode {sdc ""}} {
    set_mode $mode
    foreach corner $::corners {
        define_scene ${mode}_$corner -mode $mode -liberty $::corner_libs($corner)
        lappend ::scene_names ${mode}_$corner
    }
    if {$sdc eq ""} {
        set sdc [dict get $::sdc_files $mode]
    }
    read_sdc -mode $mode $sdc
}

# Port budgets count from the tree in every stage but the first part of
# cts.tcl, which sets this to 0 until its tree stands.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 1
}

# ------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------

# Every PCS and transaction-layer input needs 30 to 55 ps of padding at
# SS, because its minimum delay of 0 counts from the mean clock arrival.
# The delay cells, barred with the other weak cells everywhere else,
# are let in for hold alone: they halve the cells that hold repair adds.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# The delay cells drive weakly, and a long wire or the SRAM pins of both
# banks on a channel leave them over the slew limit, so repair of the
# limits follows with buffers alone. The constraints hold scan_en,
# scan_mode and scan_in by case analysis, and repair_design leaves the
# nets of such ports alone without -case_ports.
proc hold_repair {margin} {
    set cells [get_lib_cells [lmap cell $::hold_cells {string cat */ $cell}]]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $cells
    repair_design -case_ports
}

# ------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------

proc connect_supplies {} {
    global_connect
    set open {}
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        error "[llength $open] supply pins are open, such as [lindex $open 0]"
    }
}

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

# A port that switches must meet buffers alone. Repairs may take a port
# buffer out where it does not pay, so every stage that repairs puts
# one back at each bare port, at its pin. clk_core and clk_aon may meet
# their mux alone. Delay cells count as buffers.
proc bare_ports {} {
    set bare {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
        set loads [[$bterm getNet] getITerms]
        if {[llength $loads] == 0} continue
        if {[$bterm getName] in {clk_core clk_aon} && [llength $loads] == 1} continue
        set plain 1
        foreach iterm $loads {
            if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[[$iterm getInst] getMaster] getName]]} { set plain 0 }
        }
        if {!$plain} { lappend bare $bterm }
    }
    return $bare
}

proc free_name {kind name} {
    set find [expr {$kind eq "net" ? "findNet" : "findInst"}]
    set free $name
    for {set index 1} {[$::block $find $free] ne "NULL"} {incr index} {
        set free ${name}_$index
    }
    return $free
}

proc buffer_bare_ports {} {
    set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
    set core   [$::block getCoreArea]
    set bare   [bare_ports]
    foreach bterm $bare {
        set net    [$bterm getNet]
        set name   [regsub -all {\W+} [$bterm getName] _]
        set inner  [odb::dbNet_create $::block [free_name net port_net_$name]]
        set buffer [odb::dbInst_create $::block $master [free_name inst port_buffer_$name]]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }

        # The port keeps its net and name, and the cells move to the
        # inner net.
        if {[$bterm getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        }

        set box [$bterm getBBox]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    puts "Ports given a buffer: [llength $bare]"
    return [llength $bare]
}

# ------------------------------------------------------------------
# Timing summary
# ------------------------------------------------------------------

proc report_stage {stage} {
    set file [open $::build/reports/$stage.txt w]
    puts $file [format "%-10s %10s %12s %10s %12s" scene "setup/ps" "setup tns" "hold/ps" "hold tns"]
    foreach scene [lsort [lmap one [get_scenes] {get_name $one}]] {
        puts $file [format "%-10s %10.1f %12.1f %10.1f %12.1f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    puts $file [format "%-28s %8d" "ports without a buffer" [llength [bare_ports]]]
    puts $file [format "%-28s %8.0f" "wall time (s)" [elapsed_run_time]]
    puts $file [format "%-28s %8d" "threads" [thread_count]]
    close $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::build/reports/$stage.txt
    puts [exec cat $::build/reports/$stage.txt]
}

# ------------------------------------------------------------------
# Clock arrival by region
# ------------------------------------------------------------------

# Walks the clk_core network from the port and returns {register or
# SRAM clock pin: region}. Each regional gate at the top level starts
# the region named after its instance (u_rx_gate is rx), a unit gate
# inside a unit stays in the region of the gate above it, and what no
# gate passes is ungated.
proc clock_regions {} {
    set found [dict create]
    set queue [list [list [[$::block findBTerm clk_core] getNet] ungated]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net region
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
            if {[string match ICG* [$master getName]]} {
                set gated $region
                regexp {^u_(\w+)_gate\.} [$inst getName] -> gated
                lappend queue [list [[$inst findITerm GCLK] getNet] $gated]
            } elseif {[$master isBlock] || [$master isSequential]} {
                dict set found $pin $region
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] $region]
                    }
                }
            }
        }
    }
    return $found
}

# Arrival of the rising clock edge at a pin, midway between early and
# late, as sign-off measures it.
proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins $pin] }
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk_core arrival at $pin in $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

# Writes latency and skew of each region at both func corners, and
# returns {corner {insertion skew}} over the registers and SRAM pins.
proc report_clock_regions {file_name} {
    set regions [clock_regions]
    set file [open $file_name w]
    puts $file [format "%-8s %-10s %7s %9s %9s %9s %9s" corner region sinks "first/ps" "mean/ps" "last/ps" "skew/ps"]
    set summary [dict create]
    foreach corner $::corners {
        set by_region [dict create]
        dict for {pin region} $regions {
            set kind [expr {[string match */clk $pin] ? "$region.sram" : $region}]
            dict lappend by_region $kind [clock_arrival $pin func_$corner]
        }
        set registers {}
        set every {}
        foreach kind [lsort [dict keys $by_region]] {
            set times [dict get $by_region $kind]
            set first [tcl::mathfunc::min {*}$times]
            set last  [tcl::mathfunc::max {*}$times]
            set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $file [format "%-8s %-10s %7d %9.1f %9.1f %9.1f %9.1f" $corner $kind [llength $times] $first $mean $last [expr {$last - $first}]]
            if {![string match *.sram $kind]} { lappend registers {*}$times }
            lappend every {*}$times
        }
        set skew [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
        set insertion [tcl::mathfunc::max {*}$every]
        puts $file [format "%-8s %-10s %7d %9.1f %9s %9.1f %9.1f" $corner all [llength $every] [tcl::mathfunc::min {*}$registers] "" $insertion $skew]
        dict set summary $corner [list $insertion $skew]
    }
    close $file
    puts [exec cat $file_name]
    return $summary
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The router's own extraction gives every via a resistance of zero, and
# the flow then read 10.1 ps of hold at FF where sign-off read 3.3 on
# the same layout. The parasitics are therefore extracted from the DEF
# by flow/extract.tcl in OpenROAD, with the cuts' resistance, and read
# for every scene by name, so that no scene is left on estimates.
proc extract {name} {
    write_def $::build/$name.def
    exec env EXTRACT_DEF=$::build/$name.def EXTRACT_SPEF=$::build/$name.spef \
        $::env(OPENROAD) -no_init -exit $::flow_dir/extract.tcl \
        > $::build/logs/extract_$name.log 2>@1
    foreach scene $::scene_names {
        read_spef -corner $scene $::build/$name.spef
    }
}
