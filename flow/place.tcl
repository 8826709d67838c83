set design_db $::env(RESULTS)/1_floorplan.odb
source [file dirname [info script]]/read.tcl

if {[info exists bist_stage_width]} {
    source [file dirname [info script]]/bist_stages.tcl
}

# first placement, for the scan order
global_placement -timing_driven -density $place_density

source [file dirname [info script]]/scan_stitch.tcl

# timing-driven placement with the chains in
global_placement -timing_driven -density $place_density -skip_initial_place -incremental
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source [file dirname [info script]]/report_timing.tcl

write_db $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v
