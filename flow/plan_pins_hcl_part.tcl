set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $dbu}]

proc ports_matching {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# matrix ports above their region slice
lassign $core_margin margin_x
set slice_width [expr {$core_width / 4}]
for {set region 0} {$region < 4} {incr region} {
    set names [list "mx_valid\[$region\]" "mx_ready\[$region\]"]
    for {set bit [expr {24 * $region}]} {$bit < 24 * $region + 24} {incr bit} {
        lappend names "mx_hit\[$bit\]"
    }
    set x0 [expr {$margin_x + $region * $slice_width + 10}]
    set x1 [expr {$margin_x + ($region + 1) * $slice_width - 10}]
    set_io_pin_constraint -pin_names $names -region top:$x0-$x1
}

# edge streams at the south corners
set corner_width 160
set_io_pin_constraint -pin_names [ports_matching $block {edge_w_*}] -region bottom:0-$corner_width
set_io_pin_constraint -pin_names [ports_matching $block {edge_e_*}] \
    -region bottom:[expr {$die_width - $corner_width}]-$die_width

# lanes, bist, scan, clocks and resets along the south edge
set south [ports_matching $block {rec_* bist_* scan_* clk rst_n ring_clk ring_rst_n part_id* test_mode}]
set_io_pin_constraint -pin_names $south \
    -region bottom:[expr {$corner_width + 10}]-[expr {$die_width - $corner_width - 10}]

# register ring
set_io_pin_constraint -pin_names ring_in -region left:*
set_io_pin_constraint -pin_names ring_out -region right:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks
