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

# decap before detailed routing, where it stays clean of M1.b; the cells' areas stand in for their
# capacitance, so the target is a share of the row area
set row_area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set decap_weights {}
foreach cell $decap_cells {
    set master [[ord::get_db] findMaster $cell]
    lappend decap_weights $cell [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
analyze_power_grid -net VDD
insert_decap -target_cap [expr {$decap_share * $row_area}] -cells $decap_weights -net VDD
global_connect

estimate_parasitics -global_routing
set stage 4_grt
source [file dirname [info script]]/report_timing.tcl

write_db $results/4_grt.odb
write_def $results/4_grt.def
write_guides $results/4_grt.guide
