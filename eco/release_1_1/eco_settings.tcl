# ------------------------------------------------------------------
# eco_settings.tcl    settings of the functional ECO
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# One group: cell, count. Twelve groups of 54 give 648 cells, 1.0% of
# the 65,033 standard cells of release 1.0. The plan, section 7.3,
# derives the mix.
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
set spare_tie        TIELOx1_ASAP7_75t_R

# Groups south of the SRAM row, as fractions of the band below it
set spare_band_columns {0.17 0.5 0.83}
set spare_band_rows    {0.3 0.7}

# West strip, on the power-state sideband
set spare_west_unit  u_pm

# A group starts in a square of side twice this around its centre, and
# legalization spreads it to about 9 um from the centre.
set spare_spread     6.0
