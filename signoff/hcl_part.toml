include = "signoff/hcl_part.limits.toml"
design = "designs/hcl_part.json"

[files]
synth = "build/hcl_part/synth.v"
def = "build/hcl_part/6_final.def"
gds = "build/hcl_part/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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
