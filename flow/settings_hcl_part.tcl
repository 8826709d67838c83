# floorplan
# the outline is fixed at RTL freeze: the cell area then at 46% utilization, a square core no narrower than
# the sram stack and its logic columns
set utilization 0.46
set die_size {1387.20 1387.26}
set core_margin {4.80 3.78}
set band_share 0.40
set region_pattern {^g_region\\?\[(\d+)\\?\]\.}
set macro_halo {10.0 5.0}
set min_row_width 14.0
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist

# sram places from north to south: region, lower left corner and orientation
# the north pair sits under the region band, and the channel between the pairs carries the ring and the lanes
set sram_places {
    {0 342.32 689.63 R0}
    {1 342.32 432.83 MX}
    {2 342.32 290.82 R0}
    {3 342.32 34.02 MX}
}

# routing
set signal_layers Metal2-Metal5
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

# views
set pin_spacing 0.21
set obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# scan
set scan_chains {
    clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
    ring_clk {15}
}
set scan_max_length 500

# placement
# repairs aim this far inside the Liberty limits of every corner loaded, since the sram's transition limit is
# tighter at the fast and typical corners than at the slow one that placement reads
set slew_margin 20
set cap_margin 15
set place_density 0.62
set setup_margin 0.0

# timing corners: wire rc scaled as the extraction corners
set rc_scale {slow 1.1 typ 1.0 fast 0.9}
# sign-off extracts once and scales the capacitance by these at its slow and fast corners
set extraction_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# spare groups
set spare_clock clk
set spare_pitch 160.0
set spare_pitch_limit 200.0
set spare_reach 150.0

# clock tree
# no buffer distance is given: at 160 um the tree builder strung repeaters down to 4.7 ns of latency
set cts_cluster_size 8
set cts_max_skew 0.15
set hold_margin 0.05
set sram_hold_margin 0.10
set hold_uncertainty 0.05
# the matrix ports pass the top with no more than a pin buffer, so their hold margin is kept here
set input_hold_margins {{mx_valid[*] mx_hit[*]} 0.15}
set output_hold_margins {{mx_ready[*]} 0.20}

# routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin 30
set decap_share 0.06
set decap_floor 0.05
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
