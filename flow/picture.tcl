# ------------------------------------------------------------------
# picture.tcl : layout picture of a saved stage
# ------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
set stage [setting_from_env PICTURE_STAGE place]
set picture [setting_from_env PICTURE $build_dir/$stage/mcb.png]
read_def $build_dir/$stage/mcb.def

# The supply mesh covers the cells, so it is left out of the picture only.
set block [ord::get_db_block]
foreach name [list $power_net $ground_net] {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}

# Microns per pixel: 0.2 for a working view, 0.331 for a 600-pixel picture
set resolution [setting_from_env PICTURE_RESOLUTION 0.2]
save_image -resolution $resolution $picture
