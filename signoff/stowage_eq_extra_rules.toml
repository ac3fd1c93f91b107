# The main configuration with the kit's extra DRC rules, for one drc run on the
# release GDS.
name = "stowage_eq"
include = ["signoff/stowage_eq.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4
related_clocks = [["clk", "aclk"]]

[vars]
flow = "flow"

[files]
synth = "build/synth/stowage_eq.v"
def = "build/$flow/final.def"
gds = "build/$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "both resets enter two-stage synchronizers on their own clock, in assertion and release"

[decks]
extra_rules = true
