include = "signoff/hcl_top.limits.toml"
design = "designs/hcl_top.json"
patience = 4

[vars]
part = "build/hcl_part"

[files]
synth = "build/hcl_top/synth.v"
def = "build/hcl_top/6_final.def"
gds = "build/hcl_top/6_final_merged.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "hcl_part"
lef = "$part/hcl_part.lef"
gds = "$part/6_final.gds"
lib = { slow = "$part/hcl_part_slow.lib", typical = "$part/hcl_part_typ.lib", fast = "$part/hcl_part_fast.lib" }

# the design's bench never starts a BIST while a port still takes hits, which this bench sweeps
[[extra_bench]]
top = "hcl_bist_start_tb"
files = ["rtl/hcl_pkg.sv", "rtl/hcl_region_pkg.sv", "rtl/hcl_sync.sv", "rtl/hcl_reset_sync.sv", "rtl/hcl_clock_gate.sv", "rtl/hcl_sram_2p.sv", "rtl/hcl_decode.sv", "rtl/hcl_window.sv", "rtl/hcl_neighbor_match.sv", "rtl/hcl_merge_queue.sv", "rtl/hcl_ring.sv", "rtl/hcl_region.sv", "rtl/hcl_ring_station.sv", "rtl/hcl_tmr_register.sv", "rtl/hcl_apply_ring.sv", "rtl/hcl_apply_core.sv", "rtl/hcl_snapshot_ring.sv", "rtl/hcl_snapshot_core.sv", "rtl/hcl_part_registers.sv", "rtl/hcl_part_output.sv", "rtl/hcl_bist_compare.sv", "rtl/hcl_part.sv", "rtl/hcl_edge_copy.sv", "rtl/hcl_border_compare.sv", "rtl/hcl_border_queue.sv", "rtl/hcl_event_builder.sv", "rtl/hcl_output_fifo.sv", "rtl/hcl_bist_controller.sv", "rtl/hcl_bist_stage.sv", "rtl/hcl_fifo_bist_stage.sv", "rtl/hcl_west_registers.sv", "rtl/hcl_east_registers.sv", "rtl/hcl_top.sv", "tb/hcl_model_pkg.sv", "tests/hcl_bist_start_tb.sv"]
plusargs = ["+seed=1 +ports=1", "+seed=2 +ports=4 +stall=30"]

[[mode]]
name = "func"
sdc = ["constraints/hcl_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hcl_top.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[timing.port]]
name = "*"
input_ns = [0.0, 1.875]
output_ns = [0.0, 1.875]
driver = "sg13g2_buf_4"
load_ff = 10

# the five taps per rail on TopMetal2 that flow/grid_hcl_top.tcl draws, three south, one west and one east,
# each fed 1 um inside the die edge
[power]
sources.VDD = [["TopMetal2", 957.78, 1.00], ["TopMetal2", 2840.34, 1.00], ["TopMetal2", 4689.90, 1.00], ["TopMetal2", 1.00, 832.78], ["TopMetal2", 5646.68, 832.78]]
sources.VSS = [["TopMetal2", 924.78, 1.00], ["TopMetal2", 2807.34, 1.00], ["TopMetal2", 4722.90, 1.00], ["TopMetal2", 1.00, 802.78], ["TopMetal2", 5646.68, 802.78]]

[[crossing]]
scheme = "synchroniser"
from = ["u_east_registers.u_snapshot_core.acknowledge", "u_east_registers.u_snapshot_ring.request", "u_west_registers.bist_acknowledge", "u_west_registers.u_apply_core.acknowledge", "u_west_registers.u_apply_core.loaded", "u_west_registers.u_apply_core.reload_request", "u_west_registers.u_apply_ring.request", "u_west_registers.u_bist_ring.request", "u_west_registers.u_snapshot_core.acknowledge", "u_west_registers.u_snapshot_ring.request"]
reason = "levels of the apply, reload, BIST start and snapshot handshakes, each into a two-flop synchronizer"

# the partitions' reset pins are taken first, so that the entry below sees only the top's own synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_part*.rst_n", "u_part*.ring_rst_n"]
modes = ["func"]
reason = "each partition releases both resets through its own synchronizers, which its own run checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
modes = ["func"]
reason = "the synchronized core reset also clears the ring-side synchronizer of the reload request, so a core reset always asks for a reload"

[[crossing]]
scheme = "qualified"
from = ["u_west_registers.u_snapshot_core.held_status", "u_east_registers.u_snapshot_core.held_status"]
to = ["u_west_registers.u_snapshot_ring.status_out", "u_east_registers.u_snapshot_ring.status_out"]
reason = "held status, captured in the ring domain after the synchronized snapshot acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_west_registers.u_apply_ring.held_data"]
to = ["u_west_registers.u_apply_core.config_out"]
reason = "held configuration, captured in the core after the synchronized apply request"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins pass straight through the synchronizers, so scan controls the resets"
