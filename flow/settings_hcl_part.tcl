# floorplan
set utilization 0.46
set core_margin {4.80 3.78}
set min_column 180.0
set band_share 0.40
set region_pattern {^g_region\\?\[(\d+)\\?\]\.}
set channel_logic {*.u_ring.*}
# hard fences on the region logic cost about 0.5 ns of setup slack at placement, since the unnamed gates
# between a region and its ring stay outside them, so the slices are held by the matrix pins alone
set region_fences 0
set south_strip 30.24
set pair_gap 5.04
set min_channel 40.0
set macro_halo {10.0 5.0}
set min_row_width 14.0
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist

# sram slots from north to south, with the region whose ram sits there
set sram_slots {
    {0 R0}
    {1 MX}
    {2 R0}
    {3 MX}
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

# scan
set scan_chains {
    clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
    ring_clk {15}
}
set scan_max_length 500

# placement
set place_density 0.62
set setup_margin 0.0
