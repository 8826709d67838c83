# black boxes come as a comma-separated list of modules, or none
lassign $argv top out_dir sdc black_boxes
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

set_thread_count 4

# libraries, macros last
read_liberty $cell_lib
read_liberty $sram_lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# cells kept out of logic; scan flops are swapped in by the layout, so the netlist holds plain ones only
set_dont_use {
    sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
    sg13g2_dlygate4sd* sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_*
}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$black_boxes ne "none"} {
    foreach box [split $black_boxes ,] {
        read_rtl -blackbox $box
    }
}

# synchronizers stay whole, and the scan stitch reads their list
set_keep_hierarchy hcl_sync* hcl_reset_sync
read_rtl -top $top {*}$rtl_files
link_design $top
set sync_list [open $out_dir/synchronizers.txt w]
foreach cell [get_cells -hierarchical *] {
    if {[regexp {^hcl_(sync|reset_sync)(__\w+)?$} [get_property $cell ref_name]]} {
        puts $sync_list [get_full_name $cell]
    }
}
close $sync_list

set mode func
read_sdc -read_dir /opt/signoff $sdc

synthesize
report_results

write_netlist -flat $out_dir/synth.v
report_cell_usage -flat > $out_dir/cell_counts.txt
