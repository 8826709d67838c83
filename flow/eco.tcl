# one repair round on the routed design against the corner-scaled extractions, with incremental routing of
# what the round touched
set block [ord::get_db_block]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_eco.spef
read_scaled_spef $results/6_eco.spef $corners

# cells as they stand, to find what the round moves, resizes or adds
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# delay cells with hold to spare on paths short of setup; the swap costs at most the delay cell's own fast
# delay in hold, and the hold repair below puts back what it must
set swap_master [lindex [get_lib_cells */$hold_cell_swap] 0]
set swapped 0
foreach cell [get_cells -filter "ref_name =~ sg13g2_dlygate*"] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set cell_delay [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]
    if {[get_property $output slack_max] < $hold_cell_setup_limit \
            && [get_property $output slack_min] > $cell_delay + $eco_hold_margin} {
        replace_cell $cell $swap_master
        incr swapped
    }
}
puts "eco round $eco_round: $swapped delay cells swapped for $hold_cell_swap"

repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
# the round's buffers may drive long wires that no later repair sees
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco round $eco_round: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $results/5_route_drc.rpt -droute_end_iter 64 -verbose 1
