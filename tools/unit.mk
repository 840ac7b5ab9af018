# unit testbench of the fusion lane, in the four-state simulator
UNIT_SIM := poppy sim --top fusion_lane_tb --seed 1

# unit testbench of the fetch reads, with the kit's SRAM and cell models
FETCH_SIM := poppy sim --top fetch_reads_tb --seed 1 -nospecify --timescale 1ns/1ps --threads 2 --build-threads 2

# unit testbenches of the surviving mutants, each with its own top, with the kit's SRAM and cell models
UNIT_MUTANT_SIM := poppy sim --seed 1 -nospecify --timescale 1ns/1ps --threads 1 --build-threads 1

# unit testbench of the memory derivative's SRAM wrapper, with the kit's SRAM model
M512_SIM := poppy sim --top map_sram_m512_tb --seed 1 -nospecify --timescale 1ns/1ps --threads 2 --build-threads 2

# directed top-level testbench, with the kit's SRAM and cell models
DIRECTED_SIM := poppy sim --top region_stabilizer_directed_tb --seed 1 -nospecify --threads 2 --build-threads 2
