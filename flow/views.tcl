# ------------------------------------------------------------------
# views.tcl    abstract LEF and timing views of one corner
# ------------------------------------------------------------------

# The session holds the one corner named by PNR_CORNERS.
source [file join [file dirname [info script]] route_session.tcl]
if {[llength $corners] != 1} {
    error "the views are written one corner a session, not for $corners"
}
set corner [lindex $corners 0]
set views  $::env(PNR_VIEWS)
file mkdir $views

# Each grade's views come from a session of their own. Those of the
# 1.0625 GHz grade keep the names of earlier releases.
set ::core_grade $::env(PNR_VIEW_GRADE)
set view_name [expr {$::core_grade eq "1062mhz" ? $top : "${top}_$::core_grade"}]

# ------------------------------------------------------------------
# Constraints without input drivers
# ------------------------------------------------------------------

# A driving cell on the clock ports would be counted into every arc of
# the model, so the views read copies of the constraints without it.
# The chip's own drivers take its place.
foreach mode {func shift} {
    set file [open [dict get $sdc_files $mode]]
    set text [read $file]
    close $file
    set copy $views/${view_name}_${mode}_undriven.sdc
    set file [open $copy w]
    puts -nonewline $file [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
    close $file
    read_mode $mode $copy
}

# ------------------------------------------------------------------
# Parasitics of the session's corner
# ------------------------------------------------------------------

# The file is read for each scene by name. A driver left without
# parasitics would go into the views on no wire at all, so every one
# with a load must be annotated. Only the adders' unused carry outputs
# are expected without.
foreach mode {func shift} {
    read_spef -corner ${mode}_$corner $::env(PNR_SPEF)
}

foreach mode {func shift} {
    set_mode $mode
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set bare {}
    foreach line [split $text \n] {
        set pin [get_pins -quiet [string trim $line]]
        if {[llength $pin] != 1} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            lappend bare [get_full_name $pin]
        }
    }
    if {[llength $bare] > 0} {
        error "[llength $bare] loaded drivers have no parasitics in ${mode}_$corner, such as [lindex $bare 0]"
    }
}

# ------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------

# The models are written with 0.70 V and 25 C whatever the corner, so
# the voltage and temperature of the corner's cell libraries are put in
# their place. The delays are those of the corner in any case.
set file [open [lsearch -inline $corner_libs($corner) *INVBUF_RVT*]]
zlib push gunzip $file
set cells [read $file]
close $file
regexp {nom_temperature\s*:\s*([-0-9.]+)} $cells -> temperature
regexp {nom_voltage\s*:\s*([0-9.]+)} $cells -> voltage

foreach mode {func shift} {
    set model $views/${view_name}_${mode}_$corner.lib
    write_timing_model \
        -scene        ${mode}_$corner \
        -library_name ${view_name}_${mode}_$corner \
        -cell_name    $top \
        $model

    set file [open $model]
    set text [read $file]
    close $file
    set text [regsub -line {^(\s*nom_temperature\s*:\s*)[-0-9.]+;} $text "\\1$temperature;"]
    set text [regsub -line {^(\s*nom_voltage\s*:\s*)[0-9.]+;} $text "\\1$voltage;"]
    set text [regsub -line {^(\s*voltage_map\("VDD",\s*)[0-9.]+\);} $text "\\1$voltage);"]
    set file [open $model w]
    puts -nonewline $file $text
    close $file
}

# ------------------------------------------------------------------
# Abstract and supply netlist
# ------------------------------------------------------------------

# The abstract depends on neither corner nor grade, so the slow session
# of the 1.0625 GHz grade writes it, and the netlist with supply
# connections beside it.
if {$corner eq "ss" && $::core_grade eq "1062mhz"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef

    # The abstract blocks M8 and M9 over the whole die and gives the
    # supplies their M9 straps alone. The chip joins them on both
    # layers, so the supply pins take every M8 and M9 strap of the
    # layout and those two layers are no longer blocked.
    set ports [dict create]
    foreach net {VDD VSS} {
        set lines {}
        foreach layer {M8 M9} {
            lappend lines "      LAYER $layer ;"
            foreach swire [[$block findNet $net] getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
                    lappend lines [format "        RECT  %.3f %.3f %.3f %.3f ;" \
                        {*}[lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {expr {double($value) / $dbu}}]]
                }
            }
        }
        dict set ports $net $lines
    }

    set file [open $views/$top.lef]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set kept {}
    set pin  ""
    set skip 0
    foreach line $lines {
        if {[regexp {^  PIN (\S+)} $line -> pin] || [regexp {^  (OBS)} $line -> pin]} {
            set skip 0
        } elseif {[regexp {^  END} $line]} {
            set pin  ""
            set skip 0
        } elseif {[dict exists $ports $pin] && $line eq "    PORT"} {
            lappend kept $line {*}[dict get $ports $pin]
            set skip 1
            continue
        } elseif {[dict exists $ports $pin] && $line eq "    END"} {
            set skip 0
        } elseif {$pin eq "OBS" && [regexp {^    LAYER (\S+) ;} $line -> layer]} {
            set skip [expr {$layer in {M8 M9}}]
        }
        if {!$skip} {
            lappend kept $line
        }
    }
    set file [open $views/$top.lef w]
    puts $file [join $kept \n]
    close $file

    # Fillers and taps are left out, as in the final netlist.
    set fillers {}
    foreach flavor $vt_flavors {
        lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
    }
    write_verilog -include_pwr_gnd -remove_cells [concat $fillers $tap_master] $views/${top}_supplies.v
}
