include = "signoff/hcl_part.limits.toml"
design = "designs/hcl_part.json"

[files]
synth = "build/hcl_part/synth.v"
def = "build/hcl_part/6_final.def"
gds = "build/hcl_part/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# the design's bench has its twelve runs, so the faulty ring SRAM run of the bist test stands here
[[extra_bench]]
top = "hcl_tb"
files = ["rtl/hcl_edge_copy.sv", "rtl/hcl_border_compare.sv", "rtl/hcl_border_queue.sv", "rtl/hcl_event_builder.sv", "rtl/hcl_output_fifo.sv", "rtl/hcl_bist_controller.sv", "rtl/hcl_bist_stage.sv", "rtl/hcl_fifo_bist_stage.sv", "rtl/hcl_west_registers.sv", "rtl/hcl_east_registers.sv", "rtl/hcl_top.sv", "tb/hcl_model_pkg.sv", "tb/hcl_tb.sv"]
plusargs = ["+test=bist +seed=5 +sram_fault=u_part0.g_region[2] +sram_fault_bit=13 +sram_fault_from_ns=230000"]

[[mode]]
name = "func"
sdc = ["constraints/hcl_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hcl_part.sdc"]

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
against = "mean"

[[timing.port]]
name = "mx_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
against = "mean"

[[timing.port]]
name = "rec_hold"
modes = ["func"]
input_ns = [0.0, 2.0]
against = "mean"

[[timing.port]]
name = "edge_*_room"
modes = ["func"]
input_ns = [0.0, 2.0]
against = "mean"

[[timing.port]]
name = "rec_valid*"
modes = ["func"]
output_ns = [0.0, 4.5]
against = "mean"

[[timing.port]]
name = "rec_merge"
modes = ["func"]
output_ns = [0.0, 4.5]
against = "mean"

[[timing.port]]
name = "rec_data*"
modes = ["func"]
output_ns = [0.0, 4.5]
against = "mean"

[[timing.port]]
name = "rec_next"
modes = ["func"]
output_ns = [0.0, 3.5]
against = "mean"

[[timing.port]]
name = "edge_*"
modes = ["func"]
output_ns = [0.0, 4.5]
against = "mean"

[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
against = "mean"

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
against = "mean"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_apply_core.acknowledge", "u_registers.u_apply_core.loaded", "u_registers.u_apply_core.reload_request", "u_registers.u_apply_ring.request", "u_registers.u_snapshot_core.acknowledge", "u_registers.u_snapshot_ring.request"]
reason = "levels of the apply, reload and snapshot handshakes, each into a two-flop synchronizer"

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
from = ["u_registers.u_snapshot_core.held_status"]
to = ["u_registers.u_snapshot_ring.status_out"]
reason = "held status, captured in the ring domain after the synchronized snapshot acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_apply_ring.held_data"]
to = ["u_registers.u_apply_core.config_out"]
reason = "held configuration, captured in the core after the synchronized apply request"

[[crossing]]
scheme = "static"
from = ["part_id"]
reason = "tied at the top, so it never toggles"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins pass straight through the synchronizers, so scan controls the resets"
