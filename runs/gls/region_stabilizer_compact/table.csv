layout,grade,corner,phase,run,result,cycles,setup,hold,recovery,removal,width,other,excused,wall_s
region_stabilizer_compact,120,slow_1p08V_125C,p1 (3.300 ns),workload,pass,4022,181,0,0,0,0,0,181,255.3
region_stabilizer_compact,120,slow_1p08V_125C,p1 (3.300 ns),overlap,pass,,122,0,0,0,0,0,122,173.9
region_stabilizer_compact,120,slow_1p08V_125C,p1 (3.300 ns),early_tuser,pass,,113,0,0,0,0,0,113,167.3
region_stabilizer_compact,120,slow_1p08V_125C,p1 (3.300 ns),stalls,pass,,361,0,0,0,0,0,361,650.4
region_stabilizer_compact,120,slow_1p08V_125C,p1 (3.300 ns),reset_edges,pass,,319,0,0,0,0,0,319,586.5
region_stabilizer_compact,120,slow_1p08V_125C,p1 (3.300 ns),config_cdc,pass,,513,0,0,0,0,0,513,1147.6
region_stabilizer_compact,120,slow_1p08V_125C,p1 (3.300 ns),registers,pass,,6,0,0,0,0,0,6,7.0
region_stabilizer_compact,120,slow_1p08V_125C,p2 (3.265 ns),workload,pass,4022,181,0,0,0,0,0,181,170.0
region_stabilizer_compact,120,slow_1p08V_125C,p2 (3.265 ns),overlap,pass,,125,0,0,0,0,0,125,128.9
region_stabilizer_compact,120,slow_1p08V_125C,p2 (3.265 ns),early_tuser,pass,,116,0,0,0,0,0,116,157.7
region_stabilizer_compact,120,slow_1p08V_125C,p2 (3.265 ns),stalls,pass,,361,0,0,0,0,0,361,562.3
region_stabilizer_compact,120,slow_1p08V_125C,p2 (3.265 ns),reset_edges,pass,,312,0,0,0,0,0,312,529.9
region_stabilizer_compact,120,slow_1p08V_125C,p2 (3.265 ns),config_cdc,pass,,526,0,0,0,0,0,526,1028.2
region_stabilizer_compact,120,slow_1p08V_125C,p2 (3.265 ns),registers,pass,,7,0,0,0,0,0,7,7.4
region_stabilizer_compact,120,slow_1p08V_125C,-,scan,pass,,0,0,0,0,0,0,0,62.1
region_stabilizer_compact,120,fast_1p32V_m40C,p1 (3.300 ns),workload,pass,4022,53,0,0,0,0,0,53,333.8
region_stabilizer_compact,120,fast_1p32V_m40C,p1 (3.300 ns),overlap,pass,,38,0,0,0,0,0,38,279.1
region_stabilizer_compact,120,fast_1p32V_m40C,p1 (3.300 ns),early_tuser,pass,,33,0,0,0,0,0,33,246.7
region_stabilizer_compact,120,fast_1p32V_m40C,p1 (3.300 ns),stalls,pass,,107,0,0,0,0,0,107,640.1
region_stabilizer_compact,120,fast_1p32V_m40C,p1 (3.300 ns),reset_edges,pass,,100,0,0,0,0,0,100,720.7
region_stabilizer_compact,120,fast_1p32V_m40C,p1 (3.300 ns),config_cdc,pass,,162,0,0,0,0,0,162,1093.4
region_stabilizer_compact,120,fast_1p32V_m40C,p1 (3.300 ns),registers,pass,,3,0,0,0,0,0,3,5.7
region_stabilizer_compact,120,fast_1p32V_m40C,p2 (2.820 ns),workload,pass,4022,54,0,0,0,0,0,54,262.0
region_stabilizer_compact,120,fast_1p32V_m40C,p2 (2.820 ns),overlap,pass,,36,0,0,0,0,0,36,150.4
region_stabilizer_compact,120,fast_1p32V_m40C,p2 (2.820 ns),early_tuser,pass,,31,0,0,0,0,0,31,170.1
region_stabilizer_compact,120,fast_1p32V_m40C,p2 (2.820 ns),stalls,pass,,108,0,0,0,0,0,108,568.8
region_stabilizer_compact,120,fast_1p32V_m40C,p2 (2.820 ns),reset_edges,pass,,93,0,0,0,0,0,93,515.5
region_stabilizer_compact,120,fast_1p32V_m40C,p2 (2.820 ns),config_cdc,pass,,160,0,0,0,0,0,160,829.3
region_stabilizer_compact,120,fast_1p32V_m40C,p2 (2.820 ns),registers,pass,,1,0,0,0,0,0,1,4.7
region_stabilizer_compact,120,fast_1p32V_m40C,-,scan,pass,,0,0,0,0,0,0,0,48.9
region_stabilizer_compact,103,slow_1p08V_125C,p1 (3.300 ns),workload,pass,4021,70,0,0,0,0,0,70,421.3
region_stabilizer_compact,103,slow_1p08V_125C,p1 (3.300 ns),overlap,pass,,54,0,0,0,0,0,54,313.7
region_stabilizer_compact,103,slow_1p08V_125C,p1 (3.300 ns),early_tuser,pass,,50,0,0,0,0,0,50,244.4
region_stabilizer_compact,103,slow_1p08V_125C,p1 (3.300 ns),stalls,pass,,115,0,0,0,0,0,115,613.5
region_stabilizer_compact,103,slow_1p08V_125C,p1 (3.300 ns),reset_edges,pass,,109,0,0,0,0,0,109,485.7
region_stabilizer_compact,103,slow_1p08V_125C,p1 (3.300 ns),config_cdc,pass,,148,0,0,0,0,0,148,1164.7
region_stabilizer_compact,103,slow_1p08V_125C,p1 (3.300 ns),registers,pass,,24,0,0,0,0,0,24,8.2
region_stabilizer_compact,103,slow_1p08V_125C,p2 (5.328 ns),workload,pass,4021,47,0,0,0,0,0,47,218.9
region_stabilizer_compact,103,slow_1p08V_125C,p2 (5.328 ns),overlap,pass,,30,0,0,0,0,0,30,195.8
region_stabilizer_compact,103,slow_1p08V_125C,p2 (5.328 ns),early_tuser,pass,,27,0,0,0,0,0,27,154.3
region_stabilizer_compact,103,slow_1p08V_125C,p2 (5.328 ns),stalls,pass,,94,0,0,0,0,0,94,338.9
region_stabilizer_compact,103,slow_1p08V_125C,p2 (5.328 ns),reset_edges,pass,,85,0,0,0,0,0,85,364.3
region_stabilizer_compact,103,slow_1p08V_125C,p2 (5.328 ns),config_cdc,pass,,130,0,0,0,0,0,130,903.5
region_stabilizer_compact,103,slow_1p08V_125C,p2 (5.328 ns),registers,pass,,3,0,0,0,0,0,3,5.9
region_stabilizer_compact,103,slow_1p08V_125C,-,scan,pass,,0,0,0,0,0,0,0,46.2
region_stabilizer_compact,103,fast_1p32V_m40C,p1 (3.300 ns),workload,pass,4021,37,0,0,0,0,0,37,278.8
region_stabilizer_compact,103,fast_1p32V_m40C,p1 (3.300 ns),overlap,pass,,26,0,0,0,0,0,26,210.5
region_stabilizer_compact,103,fast_1p32V_m40C,p1 (3.300 ns),early_tuser,pass,,23,0,0,0,0,0,23,206.4
region_stabilizer_compact,103,fast_1p32V_m40C,p1 (3.300 ns),stalls,pass,,68,0,0,0,0,0,68,744.8
region_stabilizer_compact,103,fast_1p32V_m40C,p1 (3.300 ns),reset_edges,pass,,68,0,0,0,0,0,68,583.5
region_stabilizer_compact,103,fast_1p32V_m40C,p1 (3.300 ns),config_cdc,pass,,119,0,0,0,0,0,119,1101.7
region_stabilizer_compact,103,fast_1p32V_m40C,p1 (3.300 ns),registers,pass,,3,0,0,0,0,0,3,6.4
region_stabilizer_compact,103,fast_1p32V_m40C,p2 (4.882 ns),workload,pass,4021,33,0,0,0,0,0,33,277.4
region_stabilizer_compact,103,fast_1p32V_m40C,p2 (4.882 ns),overlap,pass,,23,0,0,0,0,0,23,200.4
region_stabilizer_compact,103,fast_1p32V_m40C,p2 (4.882 ns),early_tuser,pass,,20,0,0,0,0,0,20,223.3
region_stabilizer_compact,103,fast_1p32V_m40C,p2 (4.882 ns),stalls,pass,,64,0,0,0,0,0,64,572.5
region_stabilizer_compact,103,fast_1p32V_m40C,p2 (4.882 ns),reset_edges,pass,,61,0,0,0,0,0,61,501.4
region_stabilizer_compact,103,fast_1p32V_m40C,p2 (4.882 ns),config_cdc,pass,,98,0,0,0,0,0,98,796.5
region_stabilizer_compact,103,fast_1p32V_m40C,p2 (4.882 ns),registers,pass,,2,0,0,0,0,0,2,5.9
region_stabilizer_compact,103,fast_1p32V_m40C,-,scan,pass,,0,0,0,0,0,0,0,47.9
