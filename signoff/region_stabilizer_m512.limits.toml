# region_stabilizer_m512 on IHP SG13G2, from the specification: the block
# with each map bank in two 512x64 macros, in the release outline

kind = "block"
kit = "ihp-sg13g2"

# ceiling on synthesized cells: twice the 31,000-cell estimate
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock 103 MHz and APB clock 50 MHz in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.708
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# both clock ports at 25 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# mask and vector streams from the segmentation engine, across the die
[[timing.port]]
name = ["s_mask_*", "s_vec_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# readout to the adjacent ISP
[[timing.port]]
name = ["m_map_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# APB3 on pclk
[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# every other port, and every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# update time within the vertical blanking of the 120 fps mode
[[goal]]
figure = "bench_update_cycles"
max = 8500

# the release outline's bounding box, 3,646.40 x 1,823.06 um, frozen with
# the RTL; the derivative fits the same place on the chip
[[goal]]
figure = "die_area_um2"
min = 6647000
max = 6648200
