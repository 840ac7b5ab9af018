# unit testbench of the fusion lane, in the four-state simulator
UNIT_SIM := poppy sim --top fusion_lane_tb --seed 1
