# simulation: the workload run with the SRAM access monitor bound into the bench
ACCESS_SIM := poppy sim --top region_stabilizer_tb --seed 1 -nospecify --threads 2 --build-threads 2
