set design_db $::env(RESULTS)/2_place.odb
set corners {slow fast}
source [file dirname [info script]]/read.tcl

source [file dirname [info script]]/spares.tcl
detailed_placement

# clock trees
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# a clock with few registers may be left without a tree
foreach clock [all_clocks] {
    set root [get_nets -of_objects [lindex [get_property $clock sources] 0]]
    set loads [get_pins -of_objects $root -filter "direction == input"]
    set registers [all_registers -clock $clock -clock_pins]
    if {[llength $registers] <= 10 && [llength $loads] == [llength $registers]} {
        insert_buffer -net [get_name $root] -buffer_cell sg13g2_buf_8 -buffer_name [get_name $clock]_root
    }
}
detailed_placement

# partitions' registers on the top's mean clock arrival before any hold repair, with the growth that routing
# gives the top's tree over this estimate
if {[info exists part_clock]} {
    estimate_parasitics -placement
    set align_offset $part_clock_routed_growth
    source [file dirname [info script]]/align_partition_clocks.tcl
    detailed_placement
}

source [file dirname [info script]]/constraints_after_tree.tcl
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
source [file dirname [info script]]/port_buffers.tcl
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage 3_cts
source [file dirname [info script]]/report_timing.tcl

write_db $results/3_cts.odb
write_def $results/3_cts.def
write_verilog $results/3_cts.v
