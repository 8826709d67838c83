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
    odb::dbBox_create $inst $channel_halo [expr {round($part_halo * $dbu)}] $channel_halo [expr {round($part_halo * $dbu)}]
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $min_row_width -row_min_height $min_row_width

source [file dirname [info script]]/cut_window.tcl
# a ring round each partition on its routing layers, since the partition's metal fill runs up to its outline
# and a top wire along the edge would come within the fill's spacing; the ring is open at the pins
set ring [expr {round($part_fill_clearance * $dbu)}]
set tech [ord::get_db_tech]
foreach inst [dict values [dict get $macros part]] {
    set box [$inst getBBox]
    set windows {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set pin_box [odb::Rect]
                $pin_box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                [$inst getTransform] apply $pin_box
                dict lappend windows [[$shape getTechLayer] getName] $pin_box
            }
        }
    }
    foreach layer_name $part_ring_layers {
        set layer [$tech findLayer $layer_name]
        set spacing [$layer getSpacing]
        set sides [list \
            [list [expr {[$box xMin] - $ring}] [expr {[$box yMin] - $ring}] [expr {[$box xMax] + $ring}] [$box yMin]] \
            [list [expr {[$box xMin] - $ring}] [$box yMax] [expr {[$box xMax] + $ring}] [expr {[$box yMax] + $ring}]] \
            [list [expr {[$box xMin] - $ring}] [$box yMin] [$box xMin] [$box yMax]] \
            [list [$box xMax] [$box yMin] [expr {[$box xMax] + $ring}] [$box yMax]]]
        foreach side $sides {
            set pieces [list $side]
            if {[dict exists $windows $layer_name]} {
                foreach pin_box [dict get $windows $layer_name] {
                    set window [list [expr {[$pin_box xMin] - $spacing}] [expr {[$pin_box yMin] - $ring - $spacing}] \
                        [expr {[$pin_box xMax] + $spacing}] [expr {[$pin_box yMax] + $ring + $spacing}]]
                    if {[$pin_box xMin] <= [$box xMin] || [$pin_box xMax] >= [$box xMax]} {
                        set window [list [expr {[$pin_box xMin] - $ring - $spacing}] [expr {[$pin_box yMin] - $spacing}] \
                            [expr {[$pin_box xMax] + $ring + $spacing}] [expr {[$pin_box yMax] + $spacing}]]
                    }
                    set next {}
                    foreach piece $pieces {
                        lappend next {*}[cut_window $piece $window]
                    }
                    set pieces $next
                }
            }
            foreach piece $pieces {
                lassign $piece x0 y0 x1 y1
                if {$x1 > $x0 && $y1 > $y0} {
                    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
                }
            }
        }
    }
}
