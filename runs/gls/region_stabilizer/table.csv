layout,grade,corner,phase,run,result,cycles,setup,hold,recovery,removal,width,other,excused,wall_s
region_stabilizer,120,slow_1p08V_125C,p1 (3.300 ns),workload,pass,4022,176,0,0,0,0,0,176,399.2
region_stabilizer,120,slow_1p08V_125C,p1 (3.300 ns),overlap,pass,,128,0,0,0,0,0,128,284.7
region_stabilizer,120,slow_1p08V_125C,p1 (3.300 ns),early_tuser,pass,,118,0,0,0,0,0,118,257.7
region_stabilizer,120,slow_1p08V_125C,p1 (3.300 ns),stalls,pass,,336,0,0,0,0,0,336,722.2
region_stabilizer,120,slow_1p08V_125C,p1 (3.300 ns),reset_edges,pass,,315,0,0,0,0,0,315,608.7
region_stabilizer,120,slow_1p08V_125C,p1 (3.300 ns),config_cdc,pass,,495,0,0,0,0,0,495,1318.0
region_stabilizer,120,slow_1p08V_125C,p1 (3.300 ns),registers,pass,,28,0,0,0,0,0,28,11.7
region_stabilizer,120,slow_1p08V_125C,p2 (3.736 ns),workload,pass,4022,180,0,0,0,0,0,180,284.1
region_stabilizer,120,slow_1p08V_125C,p2 (3.736 ns),overlap,pass,,130,0,0,0,0,0,130,215.4
region_stabilizer,120,slow_1p08V_125C,p2 (3.736 ns),early_tuser,pass,,118,0,0,0,0,0,118,255.4
region_stabilizer,120,slow_1p08V_125C,p2 (3.736 ns),stalls,pass,,340,0,0,0,0,0,340,479.3
region_stabilizer,120,slow_1p08V_125C,p2 (3.736 ns),reset_edges,pass,,319,0,0,0,0,0,319,539.0
region_stabilizer,120,slow_1p08V_125C,p2 (3.736 ns),config_cdc,pass,,508,0,0,0,0,0,508,1028.8
region_stabilizer,120,slow_1p08V_125C,p2 (3.736 ns),registers,pass,,27,0,0,0,0,0,27,9.3
region_stabilizer,120,slow_1p08V_125C,-,scan,pass,,0,0,0,0,0,0,0,68.0
region_stabilizer,120,fast_1p32V_m40C,p1 (3.300 ns),workload,pass,4022,62,0,0,0,0,0,62,369.8
region_stabilizer,120,fast_1p32V_m40C,p1 (3.300 ns),overlap,pass,,42,0,0,0,0,0,42,287.0
region_stabilizer,120,fast_1p32V_m40C,p1 (3.300 ns),early_tuser,pass,,39,0,0,0,0,0,39,189.7
region_stabilizer,120,fast_1p32V_m40C,p1 (3.300 ns),stalls,pass,,121,0,0,0,0,0,121,646.2
region_stabilizer,120,fast_1p32V_m40C,p1 (3.300 ns),reset_edges,pass,,103,0,0,0,0,0,103,534.8
region_stabilizer,120,fast_1p32V_m40C,p1 (3.300 ns),config_cdc,pass,,168,0,0,0,0,0,168,989.8
region_stabilizer,120,fast_1p32V_m40C,p1 (3.300 ns),registers,pass,,4,0,0,0,0,0,4,7.0
region_stabilizer,120,fast_1p32V_m40C,p2 (3.029 ns),workload,pass,4022,56,0,0,0,0,0,56,257.9
region_stabilizer,120,fast_1p32V_m40C,p2 (3.029 ns),overlap,pass,,39,0,0,0,0,0,39,164.0
region_stabilizer,120,fast_1p32V_m40C,p2 (3.029 ns),early_tuser,pass,,33,0,0,0,0,0,33,142.8
region_stabilizer,120,fast_1p32V_m40C,p2 (3.029 ns),stalls,pass,,112,0,0,0,0,0,112,501.5
region_stabilizer,120,fast_1p32V_m40C,p2 (3.029 ns),reset_edges,pass,,101,0,0,0,0,0,101,446.7
region_stabilizer,120,fast_1p32V_m40C,p2 (3.029 ns),config_cdc,pass,,162,0,0,0,0,0,162,820.3
region_stabilizer,120,fast_1p32V_m40C,p2 (3.029 ns),registers,pass,,1,0,0,0,0,0,1,3.9
region_stabilizer,120,fast_1p32V_m40C,-,scan,pass,,0,0,0,0,0,0,0,57.4
region_stabilizer,103,slow_1p08V_125C,p1 (3.300 ns),workload,pass,4021,57,0,0,0,0,0,57,308.3
region_stabilizer,103,slow_1p08V_125C,p1 (3.300 ns),overlap,pass,,42,0,0,0,0,0,42,235.3
region_stabilizer,103,slow_1p08V_125C,p1 (3.300 ns),early_tuser,pass,,39,0,0,0,0,0,39,215.1
region_stabilizer,103,slow_1p08V_125C,p1 (3.300 ns),stalls,pass,,103,0,0,0,0,0,103,645.2
region_stabilizer,103,slow_1p08V_125C,p1 (3.300 ns),reset_edges,pass,,94,1,0,0,0,0,95,526.2
region_stabilizer,103,slow_1p08V_125C,p1 (3.300 ns),config_cdc,pass,,140,0,0,0,0,0,140,1157.7
region_stabilizer,103,slow_1p08V_125C,p1 (3.300 ns),registers,pass,,14,0,0,0,0,0,14,8.5
region_stabilizer,103,slow_1p08V_125C,p2 (5.798 ns),workload,pass,4021,53,0,0,0,0,0,53,164.9
region_stabilizer,103,slow_1p08V_125C,p2 (5.798 ns),overlap,pass,,38,0,0,0,0,0,38,163.5
region_stabilizer,103,slow_1p08V_125C,p2 (5.798 ns),early_tuser,pass,,35,0,0,0,0,0,35,115.0
region_stabilizer,103,slow_1p08V_125C,p2 (5.798 ns),stalls,pass,,99,0,0,0,0,0,99,499.8
region_stabilizer,103,slow_1p08V_125C,p2 (5.798 ns),reset_edges,pass,,91,1,0,0,0,0,92,457.0
region_stabilizer,103,slow_1p08V_125C,p2 (5.798 ns),config_cdc,pass,,139,0,0,0,0,0,139,928.1
region_stabilizer,103,slow_1p08V_125C,p2 (5.798 ns),registers,pass,,9,0,0,0,0,0,9,6.1
region_stabilizer,103,slow_1p08V_125C,-,scan,pass,,0,0,0,0,0,0,0,34.8
region_stabilizer,103,fast_1p32V_m40C,p1 (3.300 ns),workload,pass,4021,38,0,0,0,0,0,38,338.9
region_stabilizer,103,fast_1p32V_m40C,p1 (3.300 ns),overlap,pass,,25,0,0,0,0,0,25,291.6
region_stabilizer,103,fast_1p32V_m40C,p1 (3.300 ns),early_tuser,pass,,23,0,0,0,0,0,23,264.7
region_stabilizer,103,fast_1p32V_m40C,p1 (3.300 ns),stalls,pass,,72,0,0,0,0,0,72,703.6
region_stabilizer,103,fast_1p32V_m40C,p1 (3.300 ns),reset_edges,pass,,62,0,0,0,0,0,62,601.1
region_stabilizer,103,fast_1p32V_m40C,p1 (3.300 ns),config_cdc,pass,,105,0,0,0,0,0,105,1028.4
region_stabilizer,103,fast_1p32V_m40C,p1 (3.300 ns),registers,pass,,2,0,0,0,0,0,2,9.4
region_stabilizer,103,fast_1p32V_m40C,p2 (5.091 ns),workload,pass,4021,36,0,0,0,0,0,36,250.6
region_stabilizer,103,fast_1p32V_m40C,p2 (5.091 ns),overlap,pass,,25,0,0,0,0,0,25,175.5
region_stabilizer,103,fast_1p32V_m40C,p2 (5.091 ns),early_tuser,pass,,22,0,0,0,0,0,22,185.5
region_stabilizer,103,fast_1p32V_m40C,p2 (5.091 ns),stalls,pass,,72,0,0,0,0,0,72,452.2
region_stabilizer,103,fast_1p32V_m40C,p2 (5.091 ns),reset_edges,pass,,59,0,0,0,0,0,59,413.9
region_stabilizer,103,fast_1p32V_m40C,p2 (5.091 ns),config_cdc,pass,,106,0,0,0,0,0,106,686.9
region_stabilizer,103,fast_1p32V_m40C,p2 (5.091 ns),registers,pass,,0,0,0,0,0,0,0,5.2
region_stabilizer,103,fast_1p32V_m40C,-,scan,pass,,0,0,0,0,0,0,0,42.2
