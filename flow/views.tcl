set design_db $::env(RESULTS)/6_final.odb
set corners [list $::env(CORNER)]
# the views must not carry the input drivers, or the top counts them twice
set no_port_drivers 1
set ::clock_tree_built 1
source [file dirname [info script]]/read.tcl
set_propagated_clock [all_clocks]

# one corner a session, or every view gets the slow clock to output
source [file dirname [info script]]/scaled_spef.tcl
read_scaled_spef $results/6_final.spef $corners
write_timing_model -library_name ${level}_$corners $results/${level}_$corners.lib

# abstract and the registers' mean clock latency behind the clock pin, once; the top aligns the partitions'
# clocks by that latency
if {$corners eq "slow"} {
    set latency_sum 0.0
    set registers [all_registers -clock [get_clocks clk] -clock_pins]
    foreach pin $registers {
        set latency_sum [expr {$latency_sum + [get_property $pin arrival_max_rise]}]
    }
    set latency_file [open $results/${level}_clock_latency.txt w]
    puts $latency_file [format %.3f [expr {$latency_sum / [llength $registers]}]]
    close $latency_file

    write_abstract_lef $results/$level.lef
    source [file dirname [info script]]/abstract_obstructions.tcl
}
