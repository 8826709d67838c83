# port budgets follow the tree once it stands
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/repair_targets.tcl

# the srams' inputs get extra hold margin over the sdc's uncertainty
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "name =~ *CLK"]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin}] $sram_clocks

# ports whose hold the next level up can't repair
foreach {ports margin} $input_hold_margins {
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$margin}] [get_ports $ports]
}
foreach {ports margin} $output_hold_margins {
    set_output_delay {*}[at_mean_arrival clk] -min [expr {-$margin}] [get_ports $ports]
}
