include = ["signoff/region_stabilizer_compact.limits.toml", "signoff/region_stabilizer_compact.sources.toml"]
name = "region_stabilizer_compact$grade_tag"
design = "design$grade_tag.json"
patience = 3

[files]
synth = "build/region_stabilizer/synth/synth.v"
def = "build/region_stabilizer_compact/final/region_stabilizer_compact.def"
gds = "build/region_stabilizer_compact/final/region_stabilizer_compact.gds"

[vars]
grade = "103"
grade_tag = ""
period = "9.708"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "$grade" }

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
workload = "test=workload +period_ns=$period"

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

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "APB addresses are word aligned, so paddr[1:0] is ignored, and no register is wider than 16 bits, so pwdata[31:16] is never stored"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_transfer.request_q", "u_config_transfer.acknowledge_q", "u_config_transfer.need_q", "u_status_transfer.request_q", "u_status_transfer.acknowledge_q"]
reason = "the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_config_transfer.transfer_q", "u_status_transfer.snapshot_q"]
reason = "the configuration and status sets, which the handshake holds still while the other side loads them on its synchronized request"

# committed hand-off views against the ones just built
[[rebuilt]]
committed = "views/region_stabilizer_compact/region_stabilizer_compact.lef"
built = "build/region_stabilizer_compact/handoff/region_stabilizer_compact.lef"

[[rebuilt]]
committed = "views/region_stabilizer_compact/region_stabilizer_compact_*.lib"
built = "build/region_stabilizer_compact/handoff/region_stabilizer_compact_*.lib"

[[rebuilt]]
committed = "views/region_stabilizer_compact/*.sdc"
built = "build/region_stabilizer_compact/handoff/*.sdc"

[[rebuilt]]
committed = "views/region_stabilizer_compact/region_stabilizer_compact_scan_chains.txt"
built = "build/region_stabilizer_compact/handoff/region_stabilizer_compact_scan_chains.txt"

[[rebuilt]]
committed = "views/region_stabilizer_compact/region_stabilizer_compact_clock_insertion.rst"
built = "build/region_stabilizer_compact/handoff/region_stabilizer_compact_clock_insertion.rst"

[[rebuilt]]
committed = "views/region_stabilizer_compact/region_stabilizer_compact_spares.csv"
built = "build/region_stabilizer_compact/handoff/region_stabilizer_compact_spares.csv"

# energy per core clock cycle on the workload, at release 1.3's bound
[[goal]]
figure = "energy_per_cycle_pj"
value = "power_mw * period_ns"
max = 270

# the workload's update cycles at release 1.3's bound, so that power is not
# saved by spreading the work over more cycles
[[goal]]
figure = "bench_update_cycles"
max = 4100

# outline frozen with the derivative's floorplan: the L at 70% utilization,
# whose bounding box is 3,200.00 x 1,600.04 um
[[goal]]
figure = "die_area_um2"
min = 5119500
max = 5120700
