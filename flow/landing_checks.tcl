# ------------------------------------------------------------------
# landing_checks.tcl    constraints, macros and supplies after placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(THREADS)
set lib_dir $platform/lib/NLDM
foreach flavor $vt_flavors {
    set vt ${flavor}VT
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/$sram_master.lib
read_db $::env(PNR_INPUT)

set block [ord::get_db_block]
set failures 0

proc verdict {name passed detail} {
    puts [format "%-5s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

# A bad-input run plants faults here, after the design is read
if {[info exists ::env(LANDING_FAULTS)]} {
    source $::env(LANDING_FAULTS)
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

sta::redirect_string_begin
read_sdc $::env(PNR_SDC)
set sdc_messages [sta::redirect_string_end]

set unmatched [regexp -all -inline -line {^.*(not found|matches nothing|no clock).*$} $sdc_messages]
verdict "constraints match the design" [expr {[llength $unmatched] == 0}] \
    "[llength $unmatched] unmatched[expr {[llength $unmatched] ? ", first: [lindex $unmatched 0]" : ""}]"

sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]

# The reset pins are asynchronous by the specification and carry a
# set_max_delay bound instead of an input delay, so the first stage of
# each reset synchronizer has no clock check. The case analysis of a
# mode switches off the scan flops' other input: SI in func, where
# scan_en is 0, and D in shift. Every other gap fails.
set mode $::env(LANDING_MODE)
set idle_pin [dict get {func SI shift D} $mode]
set section ""
set gaps {}
set allowed 0
foreach line [split $setup_report \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} continue
    set item [string trim $line]
    if {$item eq ""} continue
    if {[string match "*missing set_input_delay*" $section] && $item in {rst_core_n rst_aon_n}} {
        incr allowed
        continue
    }
    if {[string match "*unconstrained endpoint*" $section]} {
        if {[regexp {reset[a-z_]*sync\.stage1\S*/D$} $item] || [string match "*/$idle_pin" $item]} {
            incr allowed
            continue
        }
    }
    lappend gaps "$section: $item"
}
puts "      $allowed gaps allowed in $mode mode (reset pins, reset synchronizer first stages, unused scan flop inputs)"

verdict "no unconstrained endpoint" [expr {[llength $gaps] == 0}] \
    "[llength $gaps] gaps[expr {[llength $gaps] ? ", first: [lindex $gaps 0]" : ""}]"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend illegal "$name off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
verdict "macros legal" [expr {[llength $macros] == 2 * $sram_pairs && [llength $illegal] == 0}] \
    "[llength $macros] macros, [llength $illegal] faults[expr {[llength $illegal] ? ", first: [lindex $illegal 0]" : ""}]"

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict "every supply pin connected" [expr {[llength $open] == 0}] \
    "[llength $open] open[expr {[llength $open] ? ", first: [lindex $open 0]" : ""}]"

foreach net {VDD VSS} {
    set grid_ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
    verdict "$net grid in one piece" $grid_ok [expr {$grid_ok ? "checked" : [string range $message 0 120]}]
}

puts "landing: [expr {6 - $failures}] passed, $failures failed"
if {$failures > 0} {
    exit 1
}
