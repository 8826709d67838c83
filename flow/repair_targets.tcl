# targets that the repairs meet beyond the constraints; the delivered constraints and sign-off leave them out

# a level's data nets are held to this slew, well inside the Liberty limit, so that long nets (the bist
# broadcast across the top's strip) get repeaters and strong drivers instead of slow edges
if {[info exists max_data_slew]} {
    set_max_transition $max_data_slew [current_design]
}

# a partition's view folds its clock latency into the setup arc of its rst_n pin, which the reset's maximum
# delay, taken without clock latency, then counts in the reset's favour; the repairs take the latency back
# out, so that the reset reaches the partitions' synchronizers within the period as flat timing counts it
if {[info exists part_clock]} {
    set latency_file [open $::env(PART_RESULTS)/${part_master}_clock_latency.txt]
    set part_register_latency [string trim [read $latency_file]]
    close $latency_file
    set reset_pins [get_pins -of_objects [get_cells -filter "ref_name == $part_master"] -filter "name == rst_n"]
    set_max_delay [expr {[get_property [get_clocks $part_clock] period] - $part_register_latency - $part_reset_margin}] \
        -ignore_clock_latency -from [get_ports rst_n] -to $reset_pins
}
