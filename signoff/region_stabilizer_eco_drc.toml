# the kit's extra DRC rules on the release 1.2 layout, which the main
# configuration leaves out above 10,000 cells; run with --only drc
include = ["signoff/region_stabilizer.limits.toml", "signoff/region_stabilizer.sources.toml"]
name = "region_stabilizer-eco"
design = "build/region_stabilizer/metal_eco/src/design.json"
patience = 3

[files]
synth = "build/region_stabilizer/metal_eco/synth/synth.v"
def = "build/region_stabilizer/metal_eco/final/region_stabilizer.def"
gds = "build/region_stabilizer/metal_eco/final/region_stabilizer.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[decks]
extra_rules = true
