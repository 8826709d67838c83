set design_db $::env(RESULTS)/1_floorplan.odb
source [file dirname [info script]]/read.tcl

if {[info exists bist_stage_width]} {
    source [file dirname [info script]]/bist_stages.tcl
}
if {[info exists reset_root_pattern]} {
    source [file dirname [info script]]/reset_root.tcl
}

# the rows above the partitions hold the matrix pins' buffers, their diodes and spares, and a full strip spills
# registers into them, 1.4 mm from their logic, so the placer keeps off them until the port buffers go in
set north_blockages {}
if {[info exists north_band]} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set part_top [$core yMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $part_master} {
            set part_top [expr {max($part_top, [[$inst getBBox] yMax])}]
        }
    }
    lappend north_blockages [odb::dbBlockage_create $block [$core xMin] $part_top [$core xMax] [$core yMax]]
}

# first placement, for the scan order
global_placement -timing_driven -density $place_density

source [file dirname [info script]]/scan_stitch.tcl

# timing-driven placement with the chains in
global_placement -timing_driven -density $place_density -skip_initial_place -incremental
foreach blockage $north_blockages {
    odb::dbBlockage_destroy $blockage
}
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
