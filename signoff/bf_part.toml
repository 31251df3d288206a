# Brachiumo-BF partition sign-off
include = "signoff/bf_part.limits.toml"
design = "designs/bf_part.json"

[files]
synth = "build/bf_part/synth.v"
def = "build/bf_part/final.def"
gds = "build/bf_part/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/bf_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bf_part_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"
