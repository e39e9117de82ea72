# ------------------------------------------------------------------
# settings.tcl    layout settings by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Common
# ------------------------------------------------------------------

set top              toliman_fec
set platform         $::env(FLOW_HOME)/platforms/asap7
set site             asap7sc7p5t
set vt_flavors       {R L SL}
set sram_master      fakeram_256x128
set signal_layers    M2-M7

# One layout serves both speed grades, so the flow times it against the
# faster one (constraints/func.sdc).
set core_grade       1200mhz

set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFLQ* DFFASR* DHL* DLL* SDFL* ICG*
}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set utilization      0.52
set aspect_ratio     1.6
set core_margin      2.16
set halo             2.0
set strip_min        14.0
set sram_pairs       5

# Core frozen at 267.462 x 168.480 um with the RTL
set frozen_sites     4953
set frozen_rows      624

# SRAM instances are told apart by the numbers after these words.
set slice_pattern    {slice\D*(\d+)}
set bank_pattern     {bank\D*(\d+)}

# Pins come from flow/frozen_pins.tcl. The checks hold them to these
# spans and layers.
set north_pin_spread 8.0
set south_pin_spread 0.0
set centre_pin_span  12.0
set pin_layers_hor   {M4 M6}
set pin_layers_ver   {M5 M7}

# ------------------------------------------------------------------
# Power grid and taps
# ------------------------------------------------------------------

# A tap serves cells up to 30 um away in the kit, and tapcell's
# spacing keeps within that.
set tap_master       TAPCELL_ASAP7_75t_R
set tap_distance     25.0
set tap_reach        30.0

set rail_width       0.018
set m5_width         0.12
set m5_spacing       0.072
set m5_pitch         5.4
set m5_offset        0.3
set m6_width         0.288
set m6_spacing       0.096
set m6_pitch         5.4
set m6_offset        0.513

# Straps over 1 um wide need 1 um of spacing on long parallel runs.
# A pair of M8 straps fills every gap between the M6 pairs, so that
# each M5 strap of a net meets an M8 strap of it every 5.4 um. The
# layout of sign-off run 2 had them 21.6 um apart, and fed on the whole
# of every M9 strap it still dropped 18.6 mV below M9 (runs/ir_01).
set mesh_width       1.6
set mesh_spacing     1.0
set mesh_pitch       5.4
set mesh_offset      2.1

# The default via arrays break the cut spacing of V6 and V8.
set cut_pitch_stack  0.078
set stack_rows       4
set cut_pitch_mesh   0.114

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_chains      32
set scan_chain_max   600
set scan_band        5.4
set sync_first_stage {*sync*stage1*}
set scan_out_gate    AND2x2_ASAP7_75t_R

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density    0.65
set north_band       24.0
set setup_margin     0.0

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# One group: cell, count. Twelve groups of 54 with their tie cells are
# about 1% of the standard cells.
set spare_group {
    INVx1_ASAP7_75t_R    8
    BUFx2_ASAP7_75t_R    4
    NAND2x1_ASAP7_75t_R  6
    NOR2x1_ASAP7_75t_R   6
    AND2x2_ASAP7_75t_R   4
    OR2x2_ASAP7_75t_R    4
    AOI21x1_ASAP7_75t_R  4
    OAI21x1_ASAP7_75t_R  4
    AOI22x1_ASAP7_75t_R  3
    OAI22x1_ASAP7_75t_R  3
    AO22x1_ASAP7_75t_R   3
    XOR2x1_ASAP7_75t_R   2
    SDFHx1_ASAP7_75t_R   2
}
set spare_tie          TIELOx1_ASAP7_75t_R

# Decoder band groups, as fractions of the core width and of the band
# below the SRAM row
set spare_band_columns {0.17 0.5 0.83}
set spare_band_rows    {0.3 0.7}

# West strip group, on the power-state sideband
set spare_west_unit    u_pm

# A channel counts once it is this wide between its banks
set spare_channel_min  10.0

# A group starts in a square of side twice this around its centre, and
# legalization spreads it to about 9 um from the centre.
set spare_spread       6.0
