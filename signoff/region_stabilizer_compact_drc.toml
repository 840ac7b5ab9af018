# the kit's extra DRC rules on the final layout, which the main configuration
# leaves out above 10,000 cells; run with --only drc
include = ["signoff/region_stabilizer_compact.limits.toml", "signoff/region_stabilizer_compact.sources.toml"]
name = "region_stabilizer_compact"
design = "design.json"
patience = 3

[files]
synth = "build/region_stabilizer/synth/synth.v"
def = "build/region_stabilizer_compact/final/region_stabilizer_compact.def"
gds = "build/region_stabilizer_compact/final/region_stabilizer_compact.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[decks]
extra_rules = true
