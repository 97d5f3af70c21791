# Pictures of a layout

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
read_lef $platform/lef/fakeram_32x46.lef
read_def $::env(DEF_FILE)
set images $::env(IMAGE_DIR)
set stage $::env(IMAGE_STAGE)
set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / 1000}]

# Cells, memories, pins and wires; the grid would hide them
set plain [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -resolution $resolution {*}$plain $images/${stage}_layout.png

# Placement density and estimated routing demand
save_image -resolution $resolution {*}$plain -display_option {{Heat Maps/Placement Density} true} \
    $images/${stage}_density.png
save_image -resolution $resolution {*}$plain -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    $images/${stage}_rudy.png
