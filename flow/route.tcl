set design_db $::env(RESULTS)/4_grt.odb
set corners {slow fast}
source [file dirname [info script]]/read.tcl
source [file dirname [info script]]/constraints_after_tree.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $results/4_grt.guide
detailed_route -output_drc $results/5_route_drc.rpt -droute_end_iter 64 -verbose 1

# the router can stop with a few knots left, and a further call goes on from its wires
proc route_violations {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
for {set round 0} {$round < 3 && [route_violations $results/5_route_drc.rpt] > 0} {incr round} {
    detailed_route -output_drc $results/5_route_drc.rpt -droute_end_iter 64 -verbose 1
}

# antenna repairs planned on the global routes don't survive into this session, so they are made again here
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_margin
    detailed_route -output_drc $results/5_route_drc.rpt -droute_end_iter 64 -verbose 1
}

# plain filler only: decap placed after routing breaks M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $results/5_route.odb
write_def $results/5_route.def
