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
    set copy $views/${mode}_undriven.sdc
    set file [open $copy w]
    puts -nonewline $file [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
    close $file
    read_mode $mode $copy
}

read_spef $::env(PNR_SPEF)

# ------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------

foreach mode {func shift} {
    write_timing_model \
        -scene        ${mode}_$corner \
        -library_name ${top}_${mode}_$corner \
        -cell_name    $top \
        $views/${top}_${mode}_$corner.lib
}

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

# The abstract does not depend on the corner, so the slow session
# writes it.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
