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

set block [ord::get_db_block]
set top_mean [expr {[mean_register_arrival $part_clock u_part*] + $align_offset}]
foreach inst [lsort [lmap cell [get_cells -filter "ref_name == $part_master"] {get_full_name $cell}]] {
    set clock_pin [get_pins $inst/$part_clock]
    set part_mean [expr {[get_property $clock_pin arrival_max_rise] + $part_register_latency}]
    set gap [expr {$top_mean - $part_mean}]
    set cells [expr {min($part_clock_cells, max(0, int(round($gap / $part_clock_cell_delay))))}]
    set location [[[$block findInst $inst] findITerm $part_clock] getBBox]
    for {set index 0} {$index < $cells} {incr index} {
        set created [insert_buffer -load_pins [list $clock_pin] -buffer_cell $part_clock_cell \
            -buffer_name ${inst}_clock_delay_$index -net_name ${inst}_clock_$index]
        set buffer [$block findInst [get_full_name $created]]
        $buffer setLocation [$location xMin] [expr {[$location yMin] - 4000}]
        $buffer setPlacementStatus PLACED
    }
    puts [format "partition clock: %s, registers at %.3f ns against the top's mean of %.3f ns, %d delay cells" \
        $inst $part_mean $top_mean $cells]
}
