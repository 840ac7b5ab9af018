name,figure,value
region_stabilizer,bench_update_cycles,4021
region_stabilizer,cell_area_um2,617876
region_stabilizer,core_area_um2,6.42048e+06
region_stabilizer,die_area_um2,6.64761e+06
region_stabilizer,energy_per_cycle_pj,216.593
region_stabilizer,excepted_endpoints,3064
region_stabilizer,exceptions,12
region_stabilizer,hold_slack_ns,0.108153
region_stabilizer,max_delays_ns,69.708
region_stabilizer,period_ns,9.708
region_stabilizer,power_mw,22.3108
region_stabilizer,setup_slack_ns,1.7042
region_stabilizer,synth_cells,24225
region_stabilizer,timed_endpoints,26140
region_stabilizer,wire_length_um,2.50533e+06
region_stabilizer-120,bench_update_cycles,4022
region_stabilizer-120,cell_area_um2,617876
region_stabilizer-120,core_area_um2,6.42048e+06
region_stabilizer-120,die_area_um2,6.64761e+06
region_stabilizer-120,energy_per_cycle_pj,216.104
region_stabilizer-120,excepted_endpoints,3064
region_stabilizer-120,exceptions,12
region_stabilizer-120,hold_slack_ns,0.108153
region_stabilizer-120,max_delays_ns,68.333
region_stabilizer-120,period_ns,8.333
region_stabilizer-120,power_mw,25.9335
region_stabilizer-120,setup_slack_ns,0.329203
region_stabilizer-120,synth_cells,24225
region_stabilizer-120,timed_endpoints,26140
region_stabilizer-120,wire_length_um,2.50533e+06
region_stabilizer-eco,bench_update_cycles,4021
region_stabilizer-eco,cell_area_um2,612482
region_stabilizer-eco,core_area_um2,6.42048e+06
region_stabilizer-eco,die_area_um2,6.64761e+06
region_stabilizer-eco,excepted_endpoints,3046
region_stabilizer-eco,exceptions,12
region_stabilizer-eco,hold_slack_ns,0.099822
region_stabilizer-eco,max_delays_ns,69.708
region_stabilizer-eco,period_ns,9.708
region_stabilizer-eco,power_mw,31.055
region_stabilizer-eco,setup_slack_ns,1.60118
region_stabilizer-eco,synth_cells,24063
region_stabilizer-eco,timed_endpoints,25887
region_stabilizer-eco,wire_length_um,2.49219e+06
region_stabilizer-eco-120,bench_update_cycles,4021
region_stabilizer-eco-120,cell_area_um2,612482
region_stabilizer-eco-120,core_area_um2,6.42048e+06
region_stabilizer-eco-120,die_area_um2,6.64761e+06
region_stabilizer-eco-120,excepted_endpoints,3046
region_stabilizer-eco-120,exceptions,12
region_stabilizer-eco-120,hold_slack_ns,0.099822
region_stabilizer-eco-120,max_delays_ns,68.333
region_stabilizer-eco-120,period_ns,8.333
region_stabilizer-eco-120,power_mw,36.1165
region_stabilizer-eco-120,setup_slack_ns,0.22618
region_stabilizer-eco-120,synth_cells,24063
region_stabilizer-eco-120,timed_endpoints,25887
region_stabilizer-eco-120,wire_length_um,2.49219e+06
region_stabilizer_compact,bench_update_cycles,4021
region_stabilizer_compact,cell_area_um2,615328
region_stabilizer_compact,core_area_um2,4.92101e+06
region_stabilizer_compact,die_area_um2,5.12013e+06
region_stabilizer_compact,energy_per_cycle_pj,212.269
region_stabilizer_compact,excepted_endpoints,3064
region_stabilizer_compact,exceptions,12
region_stabilizer_compact,hold_slack_ns,0.105862
region_stabilizer_compact,max_delays_ns,69.708
region_stabilizer_compact,period_ns,9.708
region_stabilizer_compact,power_mw,21.8653
region_stabilizer_compact,setup_slack_ns,1.65322
region_stabilizer_compact,synth_cells,24225
region_stabilizer_compact,timed_endpoints,26140
region_stabilizer_compact,wire_length_um,2.51194e+06
region_stabilizer_compact-120,bench_update_cycles,4022
region_stabilizer_compact-120,cell_area_um2,615328
region_stabilizer_compact-120,core_area_um2,4.92101e+06
region_stabilizer_compact-120,die_area_um2,5.12013e+06
region_stabilizer_compact-120,energy_per_cycle_pj,211.793
region_stabilizer_compact-120,excepted_endpoints,3064
region_stabilizer_compact-120,exceptions,12
region_stabilizer_compact-120,hold_slack_ns,0.105862
region_stabilizer_compact-120,max_delays_ns,68.333
region_stabilizer_compact-120,period_ns,8.333
region_stabilizer_compact-120,power_mw,25.4162
region_stabilizer_compact-120,setup_slack_ns,0.278217
region_stabilizer_compact-120,synth_cells,24225
region_stabilizer_compact-120,timed_endpoints,26140
region_stabilizer_compact-120,wire_length_um,2.51194e+06
region_stabilizer_m512,bench_update_cycles,4021
region_stabilizer_m512,cell_area_um2,646111
region_stabilizer_m512,core_area_um2,6.42048e+06
region_stabilizer_m512,die_area_um2,6.64761e+06
region_stabilizer_m512,energy_per_cycle_pj,201.113
region_stabilizer_m512,excepted_endpoints,3064
region_stabilizer_m512,exceptions,12
region_stabilizer_m512,hold_slack_ns,0.105413
region_stabilizer_m512,max_delays_ns,69.708
region_stabilizer_m512,period_ns,9.708
region_stabilizer_m512,power_mw,20.7162
region_stabilizer_m512,setup_slack_ns,2.03203
region_stabilizer_m512,synth_cells,25621
region_stabilizer_m512,timed_endpoints,27372
region_stabilizer_m512,wire_length_um,3.0101e+06
region_stabilizer_m512-120,bench_update_cycles,4022
region_stabilizer_m512-120,cell_area_um2,646111
region_stabilizer_m512-120,core_area_um2,6.42048e+06
region_stabilizer_m512-120,die_area_um2,6.64761e+06
region_stabilizer_m512-120,energy_per_cycle_pj,200.698
region_stabilizer_m512-120,excepted_endpoints,3064
region_stabilizer_m512-120,exceptions,12
region_stabilizer_m512-120,hold_slack_ns,0.105413
region_stabilizer_m512-120,max_delays_ns,68.333
region_stabilizer_m512-120,period_ns,8.333
region_stabilizer_m512-120,power_mw,24.0847
region_stabilizer_m512-120,setup_slack_ns,0.657027
region_stabilizer_m512-120,synth_cells,25621
region_stabilizer_m512-120,timed_endpoints,27372
region_stabilizer_m512-120,wire_length_um,3.0101e+06
