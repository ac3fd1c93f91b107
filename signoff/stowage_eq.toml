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
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[retimed]]
registers = ["u_rls.g_column.*", "u_rls.u_rows.g_whole.*", "u_rls.lane_row*", "u_rls.rd_en", "u_rls.stage_valid*", "u_rls.valid_pipe*", "u_rls.wr_addr*", "u_rls.mag_any_q*", "u_rls.mag_write_q", "u_rls.u_seq.row*", "u_rls.u_seq.rd_en"]
reason = "the reader pairs the bits of the engine's unpacked valid_pipe array with the wrong netlist registers, so the valid bits, the counters and registers behind the gates they enable and the sequencer's reads pair with nothing (run 41); the netlist is proved equal to the RTL with registers free (make equiv, run 39)"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "both resets enter two-stage synchronizers on their own clock, in assertion and release"

[decks]
extra_rules = false

[[goal]]
figure = "period_ns"
max = 6.666

[[goal]]
figure = "power_mw"
max = 133.0

[[goal]]
figure = "die_area_um2"
max = 4491343.0
