include = "signoff/pjd.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["core_clk", "ctl_clk"]]

[files]
synth = "build/synth/pjd.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pjd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pjd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, sampled into the three-flop reset synchronizers"

[decks]
extra_rules = false
