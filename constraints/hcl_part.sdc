if {![info exists mode]} {
    set mode func
    if {[info exists ::env(SIGNOFF_MODE)]} {
        set mode $::env(SIGNOFF_MODE)
    }
}

# clocks
if {$mode eq "shift"} {
    set core_period 40.0
    set ring_period 40.0
} else {
    set core_period 7.5
    set ring_period 50.0
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# mode pins
if {$mode eq "shift"} {
    set scan_level 1
} else {
    set scan_level 0
}
# scan_en holds the mode's value
set_case_analysis $scan_level [get_ports scan_en]
# test_mode holds the mode's value
set_case_analysis $scan_level [get_ports test_mode]

# drivers and loads
if {![info exists no_port_drivers]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# matrix ports
set_input_delay {*}$core_edge -max 5.3 [get_ports {mx_valid[*] mx_hit[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {mx_valid[*] mx_hit[*]}]
set_output_delay {*}$core_edge -max 5.3 [get_ports {mx_ready[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {mx_ready[*]}]

# record lanes and edge streams
# rec_hold and edge_*_room leave registers of the top, and the lanes and edge streams leave registers here,
# so the side that holds logic gets the larger share of the cycle
set lane_inputs [get_ports {rec_hold edge_w_room edge_e_room}]
set lane_outputs [get_ports {rec_valid[*] rec_merge rec_data[*]
    edge_w_valid edge_w_hit[*] edge_w_label[*] edge_w_new edge_w_clear
    edge_e_valid edge_e_hit[*] edge_e_label[*] edge_e_new edge_e_clear}]
set_input_delay {*}$core_edge -max 2.0 $lane_inputs
set_input_delay {*}$core_edge -min 0.0 $lane_inputs
set_output_delay {*}$core_edge -max 4.5 $lane_outputs
set_output_delay {*}$core_edge -min 0.0 $lane_outputs
# rec_next leaves a few gates behind the rings' registers and rec_hold, and the top's grant logic after it is
# short, so the partition keeps 4.0 ns of the cycle, 2.0 ns of them after rec_hold
set_output_delay {*}$core_edge -max 3.5 [get_ports rec_next]
set_output_delay {*}$core_edge -min 0.0 [get_ports rec_next]

# bist bus
set bist_inputs [get_ports {bist_hold bist_mode bist_men bist_wen bist_ren bist_addr[*] bist_wdata[*] bist_expect[*] bist_check bist_clear}]
set bist_outputs [get_ports {bist_idle bist_fail[*]}]
set_input_delay {*}$core_edge -max 3.5 $bist_inputs
set_input_delay {*}$core_edge -min 0.0 $bist_inputs
set_output_delay {*}$core_edge -max 3.5 $bist_outputs
set_output_delay {*}$core_edge -min 0.0 $bist_outputs

# register ring
set_input_delay {*}$ring_edge -max 22.0 [get_ports ring_in]
set_input_delay {*}$ring_edge -min 0.0 [get_ports ring_in]
set_output_delay {*}$ring_edge -max 22.0 [get_ports ring_out]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out]

# scan ports, a quarter of the chain's period
set ring_chains {15}
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
foreach {chains edge period} [list $core_chains $core_edge $core_period $ring_chains $ring_edge $ring_period] {
    set inputs [get_ports [lmap chain $chains {string cat scan_in\[$chain\]}]]
    set outputs [get_ports [lmap chain $chains {string cat scan_out\[$chain\]}]]
    set_input_delay {*}$edge -max [expr {0.25 * $period}] $inputs
    set_input_delay {*}$edge -min 0.0 $inputs
    set_output_delay {*}$edge -max [expr {0.25 * $period}] $outputs
    set_output_delay {*}$edge -min 0.0 $outputs
}

# partition number
set_input_delay {*}$core_edge 0.0 [get_ports {part_id[*]}]
# part_id is tied at the top and never toggles, so it is bounded like the resets
set_max_delay $core_period -ignore_clock_latency -from [get_ports {part_id[*]}]
# part_id is tied at the top and never toggles, so it has no hold requirement
set_false_path -hold -from [get_ports {part_id[*]}]

# resets
set_input_delay {*}$core_edge 0.0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0.0 [get_ports ring_rst_n]
# rst_n and ring_rst_n are asserted asynchronously and released through the reset synchronizers
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock crossings
# clk to ring_clk goes through two-flop synchronizers or data held stable by them, bounded by the faster period
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# ring_clk to clk goes through two-flop synchronizers or data held stable by them, bounded by the faster period
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# held data is stable when its qualifier is sampled, so the crossings have no hold requirement
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# held data is stable when its qualifier is sampled, so the crossings have no hold requirement
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
