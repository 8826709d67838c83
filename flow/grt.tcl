set design_db $::env(RESULTS)/3_cts.odb
set corners {slow fast}
source [file dirname [info script]]/read.tcl
source [file dirname [info script]]/constraints_after_tree.tcl

# layers and capacity
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

if {[info exists block_antennas]} {
    source [file dirname [info script]]/block_antennas.tcl
}

global_route -congestion_report_file $results/4_grt_congestion.rpt
estimate_parasitics -global_routing

# repair on the global routes
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
source [file dirname [info script]]/port_buffers.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $results/4_grt_congestion.rpt

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_margin
check_antennas -report_file $results/4_grt_antennas.rpt

# decap before detailed routing, where it stays clean of M1.b
source [file dirname [info script]]/decap.tcl

estimate_parasitics -global_routing
set stage 4_grt
source [file dirname [info script]]/report_timing.tcl

write_db $results/4_grt.odb
write_def $results/4_grt.def
write_guides $results/4_grt.guide
