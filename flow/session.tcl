# ------------------------------------------------------------------
# session.tcl    libraries, design and constraints of a stage
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(THREADS)
set build $::env(PNR_BUILD)
file mkdir $build/reports

# ------------------------------------------------------------------
# Libraries at SS
# ------------------------------------------------------------------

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

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set from_netlist [expr {[file extension $::env(PNR_INPUT)] eq ".v"}]
if {$from_netlist} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor $vt_flavors {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $platform/lef/$sram_master.lef
    read_verilog $::env(PNR_INPUT)
    link_design $top
} else {
    read_db $::env(PNR_INPUT)
}

read_sdc $::env(PNR_SDC)

# ------------------------------------------------------------------
# Wires and cells
# ------------------------------------------------------------------

source $platform/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops drop
# analysis. Values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $dont_use_cells
if {!$from_netlist} {
    set_routing_layers -signal $signal_layers
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------

# Cells made by odb calls get no supply until global_connect runs, so
# every stage that adds cells checks that no supply pin is left open.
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
