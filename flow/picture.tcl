# ------------------------------------------------------------------
# picture.tcl    picture of the placed block
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_def $::env(PNR_DEF)

# Cells are shown as their density in bins of ten rows, because single
# cells vanish at a resolution that keeps the file small.
gui::set_heatmap Placement GridX 2.7
gui::set_heatmap Placement GridY 2.7
gui::set_heatmap Placement rebuild

save_image -width 640 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(PNR_PICTURE)
