FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = region_stabilizer
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

# netlist and constraints, both written by the top-level Makefile
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(FLOW_DIR)/../constraints/layout.sdc

# libraries, SRAM views at both corners
SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# floorplan: the L outline, frozen with the RTL at 9b3d65a from its
# synthesized area at 52%, of which outline.tcl still reports the utilization
export CORE_FILL = 0.52
export DIE_AREA = 0.00 0.00 3646.40 0.00 3646.40 912.08 2187.68 912.08 2187.68 1823.06 0.00 1823.06
export CORE_AREA = 20.00 20.00 3626.40 20.00 3626.40 892.08 2167.68 892.08 2167.68 1803.06 20.00 1803.06
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl

# macros, rows and power grid
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4

# placement
export PLACE_DENSITY = 0.55

# Repair keeps slew and load well inside the cells' limits: one routed
# layout left a single a22oi_1 driving 0.19 pF at a 2.4 ns slew, 97% of the
# library's limit, for 1.9 ns on a readout path.
export SLEW_MARGIN = 40
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/channels.tcl

# The capture registers stand at the SRAMs' read-data pins from global
# placement on, and spare cells join after it.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/capture.tcl

# clock tree: the macros' clock pins hang on a branch of their own, built after
# the register tree, and the constraints are read again on the built tree
# before timing repair
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(FLOW_DIR)/clock_detach.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1
# Setup repair that may remove buffers took the scan enable's fanout tree
# apart after the tree and then missed by up to 8 ns on it.
export SKIP_BUFFER_REMOVAL = 1

# global route: layers and their adjustments, then repair and antennas after
# the first routes
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1

# detailed route and fill: plain fill cells only, since the decap cells break
# Metal1 spacing
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# hooks that the flow's own rules don't list
HOOKED_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base
$(HOOKED_RESULTS)/2_1_floorplan.odb: $(FLOW_DIR)/outline.tcl $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/tracks.tcl \
    $(FLOW_DIR)/scan_swap.tcl
$(HOOKED_RESULTS)/2_4_floorplan_pdn.odb: $(FLOW_DIR)/pdn_check.tcl
$(HOOKED_RESULTS)/3_2_place_iop.odb: $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/pins_frozen.tcl
$(HOOKED_RESULTS)/3_3_place_gp.odb: $(FLOW_DIR)/stitch.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/capture.tcl \
    $(FLOW_DIR)/spares.tcl
$(HOOKED_RESULTS)/3_5_place_dp.odb: $(FLOW_DIR)/channels.tcl
$(HOOKED_RESULTS)/5_1_grt.odb: $(FLOW_DIR)/post_grt.tcl $(FLOW_DIR)/channels.tcl
$(HOOKED_RESULTS)/4_1_cts.odb: $(FLOW_DIR)/clock_detach.tcl $(FLOW_DIR)/post_cts.tcl $(FLOW_DIR)/clock_macros.tcl \
    $(FLOW_DIR)/channels.tcl
