source [file dirname [info script]]/read_top_view.tcl
write_timing_model -library_name ${level}_$corners $results/${level}_$corners.lib

# abstract, once
# the chip may not route over the block, so every metal is obstructed over the outline but next to the pins,
# the supply taps on TopMetal2 among them
if {$corners eq "slow"} {
    write_abstract_lef $results/$level.lef
    set pin_spacing 0.21
    set obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
    source [file dirname [info script]]/abstract_obstructions.tcl
}
