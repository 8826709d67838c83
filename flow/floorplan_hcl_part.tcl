source [file dirname [info script]]/scan_twins.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# srams by region
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    if {![regexp $region_pattern [$inst getName] -> region]} {
        error "sram [$inst getName] is in no region"
    }
    dict set srams $region $inst
}
if {[dict size $srams] != [llength $sram_places]} {
    error "found [dict size $srams] srams, expected [llength $sram_places]"
}
set sram_cell [[dict get $srams 0] getMaster]
set sram_area [expr {[llength $sram_places] * double([$sram_cell getWidth]) * [$sram_cell getHeight] / $dbu / $dbu}]

# die and rows
lassign $die_size die_width die_height
lassign $core_margin margin_x margin_y
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set cell_area [cell_area_with_scan $block]
puts [format "floorplan: cells %.0f um2, core %.2f x %.2f um, utilization %.1f%%" $cell_area $core_width $core_height \
    [expr {100 * $cell_area / ($core_width * $core_height - $sram_area)}]]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source [file dirname [info script]]/tracks.tcl

# sram stack
foreach place $sram_places {
    lassign $place region x y orientation
    place_macro -macro_name [[dict get $srams $region] getName] -location [list $x $y] -orientation $orientation
}

# keep-outs
lassign $macro_halo halo_x halo_y
foreach inst [dict values $srams] {
    odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
        [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $min_row_width -row_min_height $min_row_width
