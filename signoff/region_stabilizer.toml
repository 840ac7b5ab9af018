include = ["signoff/region_stabilizer.limits.toml", "signoff/region_stabilizer.sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/region_stabilizer/synth/synth.v"
def = "build/region_stabilizer/final/region_stabilizer.def"
gds = "build/region_stabilizer/final/region_stabilizer.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[power]
mode = "func"
workload = "test=workload"

[decks]
extra_rules = false

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is released through a two-stage synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets inactive while shifting"
