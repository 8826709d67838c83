# floorplan
set utilization 0.52
set core_margin {4.80 3.78}
set part_master hcl_part
set part_channel 29.76
set part_halo 5.0
set fifo_south_rows 45.36
set fifo_gap 300.0
set min_strip 200.0
set macro_halo {10.0 5.0}
set min_row_width 14.0
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist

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
set top_strap_width 6.00
set top_strap_pitch 60.00
set supply_tap_length 20.0

# scan
set scan_chains {
    clk {64 65 66 67 68 69 70 71 72 73 74 75 76 77 78}
    ring_clk {79}
}
set scan_max_length 500

# placement
set place_density 0.65
set setup_margin 0.0
