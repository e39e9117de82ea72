# ------------------------------------------------------------------
# extract.tcl    parasitics of a routed DEF with via resistance
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_def $::env(EXTRACT_DEF)

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

# The technology LEF gives the cuts no resistance. These are the values
# of the kit's wire estimates, in ohms a cut, V9 as V8.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
