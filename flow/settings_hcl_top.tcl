# floorplan
set utilization 0.52
set die_size {5647.68 1595.16}
set core_margin {4.80 3.78}
set part_master hcl_part
set part_channel 29.76
# the fifo srams lie at the strip's two ends on the south edge with their pins up, so that the strip's traffic
# between the partitions and the event builder no longer passes them; the band over each sram holds its read
# registers and ties and the partitions' pins that turn aside above it, and keeps the 40 um of logic rows that
# the plan gives a fifo sram's pin side, which sets the strip at 50 rows, since the rows over the sram start at
# 147.42 um, clear of its halo, and the row along the partitions' edge goes
set fifo_band 40.0
# the srams sit on the core's south edge, with nothing on their far side
set sram_gap 0.0
# three rows above the partitions, of which the two clear of the row along their edge hold the matrix pins'
# buffers, their diodes and spares
set north_band 11.34

# macro places: kind, index, lower left corner and orientation
set macro_places {
    {part 0 4.80 192.78 R0}
    {part 1 1421.76 192.78 R0}
    {part 2 2838.72 192.78 R0}
    {part 3 4255.68 192.78 R0}
    {sram 0 4.80 3.78 MX}
    {sram 1 4939.68 3.78 MX}
}
set macro_halo {10.0 5.0}
set min_row_width 14.0
set min_row_height 1.0
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
# a tie cell serves at most this many sram pins
set tie_fanout 8

# routing
set signal_layers Metal2-TopMetal1
set clock_layers Metal3-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# grid
set rail_width 0.44
set strap_layer Metal5
set strap_width 2.40
set strap_pitch 37.80
set pin_strap_layer TopMetal1
set pin_strap_width 4.00
set pin_strap_pitch 40.00
set top_strap_layer TopMetal2
# the vdd taps cut the southmost vss strap into pieces that one tap each feeds from one end, so the current
# spreads through these straps: 6 um left vss at 0.833% of drop, 10 um at 0.620% (run 019)
set top_strap_width 10.00
set top_strap_pitch 60.00
# under the kit's 30 um, above which TopMetal2 needs slits (Slt.c.TM2)
set supply_tap_width 28.0
set supply_tap_gap 5.0

# scan
set scan_chains {
    clk {64 65 66 67 68 69 70 71 72 73 74 75 76 77 78}
    ring_clk {79}
}
set scan_max_length 500

# placement
# repairs aim this far inside the Liberty limits of every corner loaded, since the sram's transition limit is
# tighter at the fast and typical corners than at the slow one that placement reads
set slew_margin 20
# the bist broadcast runs up to 4.3 mm along the strip, and with the Liberty's limit of 2.5 ns alone it got
# weak buffers with 0.7 to 0.9 ns edges and missed setup into u_part0
set max_data_slew 0.6
set cap_margin 15
set place_density 0.65
# width of the block of rows that holds each bist stage's registers
set bist_stage_width 60.0
set fifo_read_registers 1
# the core reset synchronizer's registers, which root a reset tree that spans the strip, held at its middle
set reset_root_pattern {^u_core_reset\.stage}
set setup_margin 0.0

# timing corners: wire rc scaled as the extraction corners
set rc_scale {slow 1.1 typ 1.0 fast 0.9}
# sign-off extracts once and scales the capacitance by these at its slow and fast corners
set extraction_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# spare groups
set spare_clock clk
set spare_pitch 180.0
set spare_pitch_limit 200.0
set spare_reach 150.0

# clock tree
set cts_cluster_size 8
set cts_max_skew 0.15
set hold_margin 0.05
# each partition's pin gets as many buffers of about this delay as bring its registers, at the latency that its
# slow view measured behind the pin, nearest the top registers' mean; the one on the pin is strong, since over
# a fifo sram no row lies near the pin and its wire there took 0.19 pF (0.62 ns of slew and 0.57 ns of delay
# in run 007's u_part1)
set part_clock clk
set part_clock_cell sg13g2_buf_2
set part_clock_drive_cell sg13g2_buf_8
set part_clock_cell_delay 0.15
set part_clock_cells 10
# from the tree builder's estimate to the extraction after routing, run 007's top registers' mean rose by
# 0.19 ns and the partitions with a short pin wire fell by 0.08 ns; the final stage can only add delay, so the
# tree stage aims at this offset and leaves the rest of the gap to it
set part_clock_routed_growth 0.26
# margin on the reset's path into the partitions' synchronizers
set part_reset_margin 0.2
set hold_uncertainty 0.05
set sram_hold_margin 0.10
# flat timing takes the matrix inputs' budget later than the top does (0.18 ns at slow on mx_valid[10] in run
# 014), so their setup into the partitions is shorter there and their hold longer; the repairs read their hold
# 0.025 ns later than the delivered constraints, so that the eco can trade more of their padding for that setup
set input_hold_margins {{mx_valid[*] mx_hit[*]} -0.025}
# flat timing takes the outputs' budget at the register nearest the mean arrival of both levels' registers, and
# read their hold about 0.19 ns (scan outputs) and 0.21 ns (ser_data[7] in run 018) tighter than the top does, so
# the outputs of the top's own registers keep that margin
set top_chain_outputs [lmap chain [dict get $scan_chains clk] {string cat scan_out\[$chain\]}]
set output_hold_margins [list [concat $top_chain_outputs {ser_valid ser_data[*]}] 0.30]

# routing
# the strip's horizontal tracks bind at the top, so its layers keep more of their capacity than the partition's
set layer_adjustments {Metal2 0.5 Metal3 0.2 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
set block_antennas 1
# the lanes and the bist bus cross the strip, and detailed routing's detours cost them up to 0.25 ns over the
# global route, so the top is repaired again on its extracted wires
set routed_repair_rounds 3
# the routed repairs also read the kit's own cell Liberty, a later revision than sign-off's, whose data paths
# ran about 3% slower; the first corner gives the summary's setup and the last its hold
set routed_corners {slow slow_kit fast_kit fast}
set routed_setup_margin 0.35
set routed_hold_margin 0.10
set eco_setup_margin 0.05
set eco_hold_margin 0.05
# no repair judges the last round's reroute, which a third round keeps to fewer nets
set eco_rounds 3
# the tree stage sets the partitions' clocks late by the growth above, and the hold repair padded paths into the
# partitions past their need, so where setup is short the eco swaps delay cells for lighter ones and removes
# hold buffers that the margin does not need
set hold_cell_setup_limit 0.40
set hold_cell_swaps {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set antenna_margin 30
set decap_share 0.06
set decap_floor 0.05
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
