source [file dirname [info script]]/scan_twins.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partitions west to east, and the fifo srams by index
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $part_master && [regexp {^u_part(\d+)$} [$inst getName] -> index]} {
        dict set macros part $index $inst
    } elseif {$master eq $sram_master && [regexp {g_sram\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        dict set macros sram $index $inst
    }
}
if {[dict size [dict get $macros part]] != 4 || [dict size [dict get $macros sram]] != 2} {
    error "found [dict size [dict get $macros part]] partitions and [dict size [dict get $macros sram]] srams, expected 4 and 2"
}

# die and rows
lassign $die_size die_width die_height
lassign $core_margin margin_x margin_y
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, core %.2f x %.2f um" [cell_area_with_scan $block] $core_width $core_height]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source [file dirname [info script]]/tracks.tcl

# partitions along the north edge, fifo srams in the strip
foreach place $macro_places {
    lassign $place kind index x y orientation
    place_macro -macro_name [[dict get $macros $kind $index] getName] -location [list $x $y] -orientation $orientation -exact
}

# keep-outs: the channels between partitions hold no rows
lassign $macro_halo halo_x halo_y
foreach inst [dict values [dict get $macros sram]] {
    odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
        [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}
set channel_halo [expr {round($part_channel / 2 * $dbu) + 1}]
foreach inst [dict values [dict get $macros part]] {
    odb::dbBox_create $inst $channel_halo 0 $channel_halo 0
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $min_row_width -row_min_height $min_row_height

source [file dirname [info script]]/sram_ties.tcl

# the rows along the partitions' south and north edges go, since their rails would lie on the outlines
set part_edges {}
foreach inst [dict values [dict get $macros part]] {
    lappend part_edges [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] in $part_edges || [$box yMin] in $part_edges} {
        odb::dbRow_destroy $row
    }
}
