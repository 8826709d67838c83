# the budgets between the levels are counted against each level's mean register clock arrival, so each
# partition's registers are brought to the top registers' mean by buffers on the partition's clock pin; the
# caller gives the offset by which the top's mean is expected to move before the end of the flow
proc mean_register_arrival {clock exclude} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[string match $exclude [get_full_name $pin]]} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# the delay cells that an earlier call put ahead of a partition's clock pin, from the pin upstream
proc partition_clock_cells {inst clock_pin} {
    set cells {}
    set pin $clock_pin
    while 1 {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {![string match ${inst}_clock_delay_* [get_full_name $cell]]} {
            break
        }
        lappend cells $cell
        set pin [get_pins [get_full_name $cell]/A]
    }
    return $cells
}

set block [ord::get_db_block]
set top_mean [expr {[mean_register_arrival $part_clock u_part*] + $align_offset}]
foreach inst [lsort [lmap cell [get_cells -filter "ref_name == $part_master"] {get_full_name $cell}]] {
    set clock_pin [get_pins $inst/$part_clock]
    set part_mean [expr {[get_property $clock_pin arrival_max_rise] + $part_register_latency}]
    set gap [expr {$top_mean - $part_mean}]
    set present [partition_clock_cells $inst $clock_pin]
    set cells [expr {min($part_clock_cells - [llength $present], max(0, int(round($gap / $part_clock_cell_delay))))}]
    # the cell on the pin drives the wire to it, which is long where no row lies near the pin (over a fifo
    # sram), so it is a strong one; the others go upstream of it and of any that an earlier call left
    if {[llength $present]} {
        set load_pin [get_pins [get_full_name [lindex $present end]]/A]
    } else {
        set load_pin $clock_pin
    }
    set first [llength $present]
    for {set index $first} {$index < $first + $cells} {incr index} {
        set cell [expr {$index == 0 ? $part_clock_drive_cell : $part_clock_cell}]
        set location [[[$block findInst [get_full_name [get_cells -of_objects $load_pin]]] \
            findITerm [get_property $load_pin lib_pin_name]] getBBox]
        set created [insert_buffer -load_pins [list $load_pin] -buffer_cell $cell \
            -buffer_name ${inst}_clock_delay_$index -net_name ${inst}_clock_$index]
        set buffer [$block findInst [get_full_name $created]]
        $buffer setLocation [$location xMin] [expr {[$location yMin] - 4000}]
        $buffer setPlacementStatus PLACED
        set load_pin [get_pins [get_full_name $created]/A]
    }
    puts [format "partition clock: %s, registers at %.3f ns against the top's mean of %.3f ns, %d delay cells added to %d present" \
        $inst $part_mean $top_mean $cells [llength $present]]
}
