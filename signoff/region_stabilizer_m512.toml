include = ["signoff/region_stabilizer_m512.limits.toml", "signoff/region_stabilizer_m512.sources.toml"]
name = "region_stabilizer_m512$grade_tag"
design = "design_m512$grade_tag.json"
patience = 3

[files]
synth = "build/region_stabilizer_m512/synth/synth.v"
def = "build/region_stabilizer_m512/final/region_stabilizer_m512.def"
gds = "build/region_stabilizer_m512/final/region_stabilizer_m512.gds"

[vars]
grade = "103"
grade_tag = ""
period = "9.708"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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
committed = "views/region_stabilizer_m512/region_stabilizer_m512.lef"
built = "build/region_stabilizer_m512/handoff/region_stabilizer_m512.lef"

[[rebuilt]]
committed = "views/region_stabilizer_m512/region_stabilizer_m512_*.lib"
built = "build/region_stabilizer_m512/handoff/region_stabilizer_m512_*.lib"

[[rebuilt]]
committed = "views/region_stabilizer_m512/*.sdc"
built = "build/region_stabilizer_m512/handoff/*.sdc"

[[rebuilt]]
committed = "views/region_stabilizer_m512/region_stabilizer_m512_scan_chains.txt"
built = "build/region_stabilizer_m512/handoff/region_stabilizer_m512_scan_chains.txt"

[[rebuilt]]
committed = "views/region_stabilizer_m512/region_stabilizer_m512_clock_insertion.rst"
built = "build/region_stabilizer_m512/handoff/region_stabilizer_m512_clock_insertion.rst"

[[rebuilt]]
committed = "views/region_stabilizer_m512/region_stabilizer_m512_spares.csv"
built = "build/region_stabilizer_m512/handoff/region_stabilizer_m512_spares.csv"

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
