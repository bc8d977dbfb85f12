# Mudskipper-CPR sign-off, base design
include = "signoff/mudskipper_cpr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/mudskipper_cpr.v"
def = "build/layout/final/mudskipper_cpr.def"
gds = "build/layout/final/mudskipper_cpr.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains and their enable come in after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after synthesis"
