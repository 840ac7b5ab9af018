name,figure,value
region_stabilizer,bench_update_cycles,4021
region_stabilizer,cell_area_um2,609544
region_stabilizer,core_area_um2,6.42048e+06
region_stabilizer,die_area_um2,6.64761e+06
region_stabilizer,excepted_endpoints,3046
region_stabilizer,exceptions,12
region_stabilizer,hold_slack_ns,0.100253
region_stabilizer,max_delays_ns,69.708
region_stabilizer,period_ns,9.708
region_stabilizer,power_mw,30.8156
region_stabilizer,setup_slack_ns,1.22459
region_stabilizer,synth_cells,23995
region_stabilizer,timed_endpoints,25887
region_stabilizer,wire_length_um,2.54078e+06
