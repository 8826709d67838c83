set mode $::env(MODE)
set corner $::env(CORNER)
set top_netlist $::env(TOP_NETLIST)
set part_netlist $::env(PART_NETLIST)
set top_spef $::env(TOP_SPEF)
set part_spef $::env(PART_SPEF)
set report_dir $::env(REPORT_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist

foreach path [list $top_netlist $part_netlist $top_spef $part_spef] {
    if {![file readable $path]} {
        puts "flat timing: FAIL, $path is missing"
        exit 1
    }
}

# libraries, the cells' from the platform as sign-off reads them
set cell_libs {
    slow sg13g2_stdcell_slow_1p08V_125C
    fast sg13g2_stdcell_fast_1p32V_m40C
}
set sram_libs {
    slow slow_1p08V_125C
    fast fast_1p32V_m55C
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
# a corner named with _kit reads the kit's own cell Liberty, a later revision than sign-off's
set base_corner [regsub {_kit$} $corner {}]
set cell_lib_dir [expr {$corner eq $base_corner ? "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib" : "$kit/sg13g2_stdcell/lib"}]
read_liberty $cell_lib_dir/[dict get $cell_libs $base_corner].lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_[dict get $sram_libs $base_corner].lib

# the partition enters as its netlist, not as its timing view, so paths run through it
read_verilog $part_netlist
read_verilog $top_netlist
link_design -hier hcl_top

set ::clock_tree_built 1
read_sdc constraints/hcl_top.sdc
set_propagated_clock [all_clocks]

# parasitics after the constraints, since set_load is only counted for nets read later
read_spef $top_spef
foreach part {u_part0 u_part1 u_part2 u_part3} {
    read_spef -path $part $part_spef
}

# the port budgets name the register whose clock arrival is nearest the mean, which only the extracted design
# tells, so the constraints are read again
read_sdc constraints/hcl_top.sdc
set_propagated_clock [all_clocks]

file mkdir $report_dir
set report $report_dir/${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_parasitic_annotation >> $report

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {[llength [all_clocks]] != 2 || $setup > 1e6 || $hold > 1e6} {
    puts "flat timing: FAIL, $mode $corner has no timed paths on both clocks"
    exit 1
}
set verdict [expr {$setup < 0 || $hold < 0 ? "FAIL" : "ok"}]
puts [format "flat timing: %s %-5s %-4s setup %7.3f ns  hold %7.3f ns  (%s, %s)" $verdict $mode $corner $setup $hold \
    $top_spef $part_spef]
if {$verdict ne "ok"} {
    exit 1
}
