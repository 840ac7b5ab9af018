# the kit's extra DRC rules on the final layout, which the main configuration
# leaves out above 10,000 cells; run with --only drc
include = ["signoff/region_stabilizer_m512.limits.toml", "signoff/region_stabilizer_m512.sources.toml"]
name = "region_stabilizer_m512"
design = "design_m512.json"
patience = 3

[files]
synth = "build/region_stabilizer_m512/synth/synth.v"
def = "build/region_stabilizer_m512/final/region_stabilizer_m512.def"
gds = "build/region_stabilizer_m512/final/region_stabilizer_m512.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[decks]
extra_rules = true
