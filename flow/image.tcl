set level $::env(LEVEL)
set results $::env(RESULTS)
set stage $::env(STAGE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
if {$level eq "hcl_top"} {
    read_lef $::env(PART_RESULTS)/hcl_part.lef
}
read_def $results/$stage.def

# about 600 pixels across, without the supply straps that would hide the cells
set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -resolution [expr {max(1.0, $width / 600.0)}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Regions true} \
    $results/$stage.png
