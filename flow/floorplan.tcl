source [file dirname [info script]]/read.tcl

# synthesis buffers go, since placement buffers for the real wires
remove_buffers

source [file dirname [info script]]/floorplan_$level.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

source [file dirname [info script]]/scan_swap.tcl

source [file dirname [info script]]/pins_$level.tcl

source [file dirname [info script]]/grid_$level.tcl

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
write_verilog $results/1_floorplan.v
