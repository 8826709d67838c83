set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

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

# matrix ports straight above the partition pins they feed
set pin_width 0.30
foreach name [ports_matching $block {mx_*}] {
    set net [[$block findBTerm $name] getNet]
    set x ""
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $part_master} {
            set x [expr {double([[$iterm getBBox] xCenter]) / $dbu}]
            break
        }
    }
    if {$x eq ""} {
        error "pins: $name reaches no partition pin"
    }
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_height] -pin_size [list $pin_width 1.0]
}

# serializer at the centre of the south edge, test and clock pins beside it
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [ports_matching $block {ser_*}] \
    -region bottom:[expr {$centre - 150}]-[expr {$centre + 150}]
set_io_pin_constraint -pin_names [ports_matching $block {clk rst_n scan_* test_mode}] \
    -region bottom:[expr {$centre - 1200}]-[expr {$centre + 1200}]

# register ring, at the ends above the fifo srams
set ring_low 0
set ring_high $die_height
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq $sram_master} {
        set ring_low [expr {max($ring_low, double([$box yMax]) / $dbu + 10)}]
    } elseif {[[$inst getMaster] getName] eq $part_master} {
        set ring_high [expr {min($ring_high, double([$box yMin]) / $dbu - 5)}]
    }
}
set_io_pin_constraint -pin_names [ports_matching $block {ring_clk ring_rst_n ring_in}] -region left:$ring_low-$ring_high
set_io_pin_constraint -pin_names ring_out -region right:$ring_low-$ring_high

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks
