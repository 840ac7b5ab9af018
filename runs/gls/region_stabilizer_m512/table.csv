layout,grade,corner,phase,run,result,cycles,setup,hold,recovery,removal,width,other,excused,wall_s
region_stabilizer_m512,120,slow_1p08V_125C,p1 (3.300 ns),workload,pass,4022,185,0,0,0,0,0,185,334.9
region_stabilizer_m512,120,slow_1p08V_125C,p1 (3.300 ns),overlap,pass,,121,0,0,0,0,0,121,229.6
region_stabilizer_m512,120,slow_1p08V_125C,p1 (3.300 ns),early_tuser,pass,,108,0,0,0,0,0,108,242.1
region_stabilizer_m512,120,slow_1p08V_125C,p1 (3.300 ns),stalls,pass,,363,0,0,0,0,0,363,713.3
region_stabilizer_m512,120,slow_1p08V_125C,p1 (3.300 ns),reset_edges,pass,,328,0,0,0,0,0,328,621.3
region_stabilizer_m512,120,slow_1p08V_125C,p1 (3.300 ns),config_cdc,pass,,532,0,0,0,0,0,532,1199.4
region_stabilizer_m512,120,slow_1p08V_125C,p1 (3.300 ns),registers,pass,,11,0,0,0,0,0,11,15.5
region_stabilizer_m512,120,slow_1p08V_125C,p2 (3.927 ns),workload,pass,4022,194,0,0,0,0,0,194,211.4
region_stabilizer_m512,120,slow_1p08V_125C,p2 (3.927 ns),overlap,pass,,134,0,0,0,0,0,134,175.7
region_stabilizer_m512,120,slow_1p08V_125C,p2 (3.927 ns),early_tuser,pass,,125,0,0,0,0,0,125,190.0
region_stabilizer_m512,120,slow_1p08V_125C,p2 (3.927 ns),stalls,pass,,382,0,0,0,0,0,382,561.3
region_stabilizer_m512,120,slow_1p08V_125C,p2 (3.927 ns),reset_edges,pass,,313,0,0,0,0,0,313,517.1
region_stabilizer_m512,120,slow_1p08V_125C,p2 (3.927 ns),config_cdc,pass,,545,0,0,0,0,0,545,1002.8
region_stabilizer_m512,120,slow_1p08V_125C,p2 (3.927 ns),registers,pass,,13,0,0,0,0,0,13,12.9
region_stabilizer_m512,120,slow_1p08V_125C,-,scan,pass,,0,0,0,0,0,0,0,72.0
region_stabilizer_m512,120,fast_1p32V_m40C,p1 (3.300 ns),workload,pass,4022,62,0,0,0,0,0,62,292.9
region_stabilizer_m512,120,fast_1p32V_m40C,p1 (3.300 ns),overlap,pass,,42,0,0,0,0,0,42,206.7
region_stabilizer_m512,120,fast_1p32V_m40C,p1 (3.300 ns),early_tuser,pass,,37,0,0,0,0,0,37,246.0
region_stabilizer_m512,120,fast_1p32V_m40C,p1 (3.300 ns),stalls,pass,,120,0,0,0,0,0,120,638.2
region_stabilizer_m512,120,fast_1p32V_m40C,p1 (3.300 ns),reset_edges,pass,,110,0,0,0,0,0,110,685.5
region_stabilizer_m512,120,fast_1p32V_m40C,p1 (3.300 ns),config_cdc,pass,,171,0,0,0,0,0,171,1144.3
region_stabilizer_m512,120,fast_1p32V_m40C,p1 (3.300 ns),registers,pass,,3,0,0,0,0,0,3,10.0
region_stabilizer_m512,120,fast_1p32V_m40C,p2 (3.102 ns),workload,pass,4022,60,0,0,0,0,0,60,308.6
region_stabilizer_m512,120,fast_1p32V_m40C,p2 (3.102 ns),overlap,pass,,41,0,0,0,0,0,41,211.1
region_stabilizer_m512,120,fast_1p32V_m40C,p2 (3.102 ns),early_tuser,pass,,36,0,0,0,0,0,36,235.2
region_stabilizer_m512,120,fast_1p32V_m40C,p2 (3.102 ns),stalls,pass,,120,0,0,0,0,0,120,545.6
region_stabilizer_m512,120,fast_1p32V_m40C,p2 (3.102 ns),reset_edges,pass,,96,0,0,0,0,0,96,499.0
region_stabilizer_m512,120,fast_1p32V_m40C,p2 (3.102 ns),config_cdc,pass,,165,0,0,0,0,0,165,809.1
region_stabilizer_m512,120,fast_1p32V_m40C,p2 (3.102 ns),registers,pass,,2,0,0,0,0,0,2,7.0
region_stabilizer_m512,120,fast_1p32V_m40C,-,scan,pass,,0,0,0,0,0,0,0,55.6
region_stabilizer_m512,103,slow_1p08V_125C,p1 (3.300 ns),workload,pass,4021,48,0,0,0,0,0,48,348.8
region_stabilizer_m512,103,slow_1p08V_125C,p1 (3.300 ns),overlap,pass,,34,0,0,0,0,0,34,213.6
region_stabilizer_m512,103,slow_1p08V_125C,p1 (3.300 ns),early_tuser,pass,,30,0,0,0,0,0,30,207.8
region_stabilizer_m512,103,slow_1p08V_125C,p1 (3.300 ns),stalls,pass,,94,0,0,0,0,0,94,617.6
region_stabilizer_m512,103,slow_1p08V_125C,p1 (3.300 ns),reset_edges,pass,,92,0,0,0,0,0,92,526.7
region_stabilizer_m512,103,slow_1p08V_125C,p1 (3.300 ns),config_cdc,pass,,134,0,0,0,0,0,134,929.2
region_stabilizer_m512,103,slow_1p08V_125C,p1 (3.300 ns),registers,pass,,5,0,0,0,0,0,5,9.1
region_stabilizer_m512,103,slow_1p08V_125C,p2 (5.989 ns),workload,pass,4021,47,0,0,0,0,0,47,192.5
region_stabilizer_m512,103,slow_1p08V_125C,p2 (5.989 ns),overlap,pass,,33,0,0,0,0,0,33,166.8
region_stabilizer_m512,103,slow_1p08V_125C,p2 (5.989 ns),early_tuser,pass,,29,0,0,0,0,0,29,170.3
region_stabilizer_m512,103,slow_1p08V_125C,p2 (5.989 ns),stalls,pass,,93,0,0,0,0,0,93,402.5
region_stabilizer_m512,103,slow_1p08V_125C,p2 (5.989 ns),reset_edges,pass,,94,0,0,0,0,0,94,387.7
region_stabilizer_m512,103,slow_1p08V_125C,p2 (5.989 ns),config_cdc,pass,,131,0,0,0,0,0,131,679.2
region_stabilizer_m512,103,slow_1p08V_125C,p2 (5.989 ns),registers,pass,,4,0,0,0,0,0,4,7.3
region_stabilizer_m512,103,slow_1p08V_125C,-,scan,pass,,0,0,0,0,0,0,0,52.9
region_stabilizer_m512,103,fast_1p32V_m40C,p1 (3.300 ns),workload,pass,4021,41,0,0,0,0,0,41,251.1
region_stabilizer_m512,103,fast_1p32V_m40C,p1 (3.300 ns),overlap,pass,,28,0,0,0,0,0,28,170.1
region_stabilizer_m512,103,fast_1p32V_m40C,p1 (3.300 ns),early_tuser,pass,,25,0,0,0,0,0,25,172.7
region_stabilizer_m512,103,fast_1p32V_m40C,p1 (3.300 ns),stalls,pass,,81,0,0,0,0,0,81,448.6
region_stabilizer_m512,103,fast_1p32V_m40C,p1 (3.300 ns),reset_edges,pass,,69,0,0,0,0,0,69,428.1
region_stabilizer_m512,103,fast_1p32V_m40C,p1 (3.300 ns),config_cdc,pass,,118,0,0,0,0,0,118,776.8
region_stabilizer_m512,103,fast_1p32V_m40C,p1 (3.300 ns),registers,pass,,1,0,0,0,0,0,1,6.1
region_stabilizer_m512,103,fast_1p32V_m40C,p2 (5.164 ns),workload,pass,4021,40,0,0,0,0,0,40,164.6
region_stabilizer_m512,103,fast_1p32V_m40C,p2 (5.164 ns),overlap,pass,,27,0,0,0,0,0,27,138.5
region_stabilizer_m512,103,fast_1p32V_m40C,p2 (5.164 ns),early_tuser,pass,,24,0,0,0,0,0,24,123.7
region_stabilizer_m512,103,fast_1p32V_m40C,p2 (5.164 ns),stalls,pass,,78,0,0,0,0,0,78,324.4
region_stabilizer_m512,103,fast_1p32V_m40C,p2 (5.164 ns),reset_edges,pass,,71,0,0,0,0,0,71,320.7
region_stabilizer_m512,103,fast_1p32V_m40C,p2 (5.164 ns),config_cdc,pass,,115,0,0,0,0,0,115,568.3
region_stabilizer_m512,103,fast_1p32V_m40C,p2 (5.164 ns),registers,pass,,0,0,0,0,0,0,0,3.3
region_stabilizer_m512,103,fast_1p32V_m40C,-,scan,pass,,0,0,0,0,0,0,0,34.3
