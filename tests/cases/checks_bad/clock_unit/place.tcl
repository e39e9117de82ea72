# ------------------------------------------------------------------
# place.tcl    places the unit gate case into placed.def
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set here     [file dirname [info script]]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz]
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_verilog $here/netlist.v
link_design toliman_fec
read_sdc $here/func.sdc

initialize_floorplan -die_area {0 0 40 25} -core_area {2.16 2.16 37.84 22.84} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_io -density 0.6
detailed_placement
write_def $here/placed.def
