set level $::env(LEVEL)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source [file dirname [info script]]/settings_$level.tcl

# slow corner, with the sign-off extraction
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib
if {$level eq "hcl_top"} {
    read_liberty $::env(PART_RESULTS)/hcl_part_slow.lib
}
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(SPEF)

# the constraints take their mode from SIGNOFF_MODE, and the port budgets need the tree
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(SDC)
