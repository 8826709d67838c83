source [file dirname [info script]]/scan_twins.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48

# partitions west to east, and the fifo srams in name order
set parts {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $part_master && [regexp {^u_part(\d+)$} [$inst getName] -> index]} {
        dict set parts $index $inst
    } elseif {$master eq $sram_master} {
        lappend srams $inst
    }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[dict size $parts] != 4 || [llength $srams] != 2} {
    error "found [dict size $parts] partitions and [llength $srams] srams, expected 4 and 2"
}
set part_cell [[dict get $parts 0] getMaster]
set part_width [expr {double([$part_cell getWidth]) / $dbu}]
set part_height [expr {double([$part_cell getHeight]) / $dbu}]
set sram_cell [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_cell getWidth]) / $dbu}]
set sram_height [expr {double([$sram_cell getHeight]) / $dbu}]

# strip below the partitions from the cell area at the target utilization, but never lower than the fifo srams
# with their pin-side band, their halo and the partitions' halo
lassign $macro_halo halo_x halo_y
set core_width [expr {4 * $part_width + 3 * $part_channel}]
set cell_area [cell_area_with_scan $block]
set strip_area [expr {$cell_area / $utilization + 2 * $sram_width * $sram_height}]
set strip [expr {ceil($strip_area / $core_width / $row_height) * $row_height}]
set band_rows [expr {ceil(($fifo_band + $halo_y) / $row_height) * $row_height}]
set min_strip [expr {ceil(($band_rows + $sram_height + $halo_y + $part_halo) / $row_height) * $row_height}]
if {$strip < $min_strip} {
    puts [format "floorplan: the cells fill a strip of %.1f um, which is held at its minimum of %.2f um" $strip $min_strip]
    set strip $min_strip
}
set core_height [expr {$strip + $part_height + $north_band}]
puts [format "floorplan: cells %.0f um2, core %.2f x %.2f um, strip %.2f um" $cell_area $core_width $core_height $strip]

# die and rows
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source [file dirname [info script]]/tracks.tcl

# partitions along the north edge
set part_y [expr {$margin_y + $strip}]
dict for {index inst} $parts {
    set x [expr {$margin_x + $index * ($part_width + $part_channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $part_y] -orientation R0 -exact
}

# fifo srams facing the south pins, with the event builder between them
set centre [expr {$die_width / 2}]
set sram_y [expr {$margin_y + $band_rows}]
set west_x [expr {round(($centre - $fifo_gap / 2 - $sram_width) / $site_width) * $site_width}]
set east_x [expr {round(($centre + $fifo_gap / 2) / $site_width) * $site_width}]
place_macro -macro_name [[lindex $srams 0] getName] -location [list $west_x $sram_y] -orientation R0
place_macro -macro_name [[lindex $srams 1] getName] -location [list $east_x $sram_y] -orientation R0

# keep-outs: the channels between partitions hold no rows
foreach inst $srams {
    odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
        [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}
set channel_halo [expr {round($part_channel / 2 * $dbu) + 1}]
foreach inst [dict values $parts] {
    odb::dbBox_create $inst $channel_halo [expr {round($part_halo * $dbu)}] $channel_halo [expr {round($part_halo * $dbu)}]
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $min_row_width -row_min_height $min_row_width
