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

repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# delay cells with hold to spare on paths short of setup; each takes the smallest of the lighter cells that
# keeps its hold margin at every corner loaded, and stays as it was where none does
set lighter_masters [lmap name $hold_cell_swaps {lindex [get_lib_cells */$name] 0}]
set swapped 0
foreach cell [get_cells -filter "ref_name =~ sg13g2_dlygate*"] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $output slack_max] >= $hold_cell_setup_limit} {
        continue
    }
    set original [lindex [get_lib_cells */[get_property $cell ref_name]] 0]
    foreach master $lighter_masters {
        if {[get_property $master name] eq [get_property $original name]} {
            break
        }
        replace_cell $cell $master
        if {[get_property $output slack_min] >= $eco_hold_margin} {
            incr swapped
            break
        }
        replace_cell $cell $original
    }
}
puts "eco round $eco_round: $swapped delay cells swapped for lighter cells"

# hold buffers on paths short of setup, where the hold that stays without the buffer's fastest delay keeps the
# margin; the hold repair padded paths into the partitions well past their need (529 buffers in one round of
# run 014), and the tree stage padded them for clocks that routing did not make as late
set removed_pins {}
set removed 0
# each found again by name, after the removals before it
foreach name [lmap cell [get_cells -filter "name =~ hold*"] {get_name $cell}] {
    set cell [get_cells $name]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $input] != 1 || [get_property $output slack_max] >= $hold_cell_setup_limit} {
        continue
    }
    set delay 0.0
    foreach edge {rise fall} {
        set delay [expr {max($delay, [get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
    }
    if {[get_property $output slack_min] - $delay < $eco_hold_margin} {
        continue
    }
    # the pins on both sides, to find the joined net for rerouting
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$net getITerms] {
            if {[[$pin getInst] getName] ne $name} {
                lappend removed_pins [list [[$pin getInst] getName] [[$pin getMTerm] getName]]
            }
        }
    }
    remove_buffers $name
    incr removed
}
puts "eco round $eco_round: $removed hold buffers removed"

# the round's buffers may drive long wires that no later repair sees
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# a hold buffer that the round puts ahead of an output port becomes its driver, so it goes to the pin too
source [file dirname [info script]]/port_buffers.tcl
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
foreach pin $removed_pins {
    set inst [$block findInst [lindex $pin 0]]
    if {$inst ne "NULL"} {
        set net [[$inst findITerm [lindex $pin 1]] getNet]
        if {$net ne "NULL"} {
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
