set design_db $::env(RESULTS)/6_final.odb
set corners [list $::env(CORNER)]
set ::clock_tree_built 1

# the top's constraints set the input drivers without a switch, so the command is muted while they are read;
# the chip drives these ports itself, and a driver inside the view would be counted twice
rename ::set_driving_cell ::set_driving_cell_kept
proc ::set_driving_cell {args} {}
source [file dirname [info script]]/read.tcl
rename ::set_driving_cell {}
rename ::set_driving_cell_kept ::set_driving_cell
set_propagated_clock [all_clocks]

# one corner a session, or every view gets the slow clock to output
source [file dirname [info script]]/scaled_spef.tcl
read_scaled_spef $results/6_final.spef $corners
