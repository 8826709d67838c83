set design_db $::env(RESULTS)/6_final.odb
set corners [list $::env(CORNER)]
# the views must not carry the input drivers, or the top counts them twice
set no_port_drivers 1
set ::clock_tree_built 1
source [file dirname [info script]]/read.tcl
set_propagated_clock [all_clocks]

# one corner a session, or every view gets the slow clock to output
read_spef $results/6_final.spef
write_timing_model -library_name ${level}_$corners $results/${level}_$corners.lib

# abstract, once
if {$corners eq "slow"} {
    write_abstract_lef $results/$level.lef
    source [file dirname [info script]]/abstract_obstructions.tcl
}
