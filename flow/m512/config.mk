include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
M512_DIR := $(FLOW_DIR)/m512

# macros: each map bank in two 512x64 macros
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

# floorplan: the release outline, with the notch's lower edge one row lower
# so that the notch is at least 0.5H high (the plan's Memory derivative section)
export DIE_AREA = 0.00 0.00 3646.40 0.00 3646.40 908.30 2187.68 908.30 2187.68 1823.06 0.00 1823.06
export CORE_AREA = 20.00 20.00 3626.40 20.00 3626.40 888.30 2167.68 888.30 2167.68 1803.06 20.00 1803.06
export MACRO_PLACEMENT_TCL = $(M512_DIR)/macros.tcl

# Stacked banks stand back to back with the rest of a row between them. With
# a 10 um halo that rest is 1.78 um, under the 1.8 um of p-well that the kit
# wants between two macros' n-wells, so the halo is 9.8 um and the gap 2.18 um.
export MACRO_PLACE_HALO = 9.8 9.8
export PDN_TCL = $(M512_DIR)/pdn.tcl

# pins at release 1.2's places
export PRE_IO_PLACEMENT_TCL = $(M512_DIR)/pins.tcl

# capture registers and read muxes between each bank's two macros
export PRE_GLOBAL_PLACE_TCL = $(M512_DIR)/capture.tcl

# Clock tree: sixteen macro clock pins on the branch. The tree's leaves aim
# at 0.15 ns at the registers instead of the libraries' 84 ps, which drove 633
# of them with buf_8 and 148 buf_16 into the tree (6.58 mW of tree cells at
# 120 MHz against the release layout's 5.08 mW); the registers' clock slew
# stays inside the plan's bars.
export PRE_CTS_TCL = $(M512_DIR)/clock_detach.tcl
export POST_CTS_TCL = $(M512_DIR)/post_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_slew 0.15

# ECO stage: buffers and inverters that repair left without a load are removed
export ECO_REMOVE_UNLOADED = 1

$(HOOKED_RESULTS)/2_1_floorplan.odb: $(M512_DIR)/macros.tcl
$(HOOKED_RESULTS)/2_4_floorplan_pdn.odb: $(M512_DIR)/pdn.tcl
$(HOOKED_RESULTS)/3_2_place_iop.odb: $(M512_DIR)/pins.tcl
$(HOOKED_RESULTS)/3_3_place_gp.odb: $(M512_DIR)/capture.tcl
$(HOOKED_RESULTS)/4_1_cts.odb: $(M512_DIR)/clock_detach.tcl $(M512_DIR)/post_cts.tcl $(M512_DIR)/clock_macros.tcl

# what the floorplan check holds this outline to: its bounding box, a notch
# no smaller than 0.4W x 0.5H, the rows of each bank's channel, and the
# utilization band, set around the 59.4% of the first placed layout
FLOORPLAN_DIE = 3646.40 1823.06
FLOORPLAN_NOTCH = at_least
FLOORPLAN_BANK_ROWS = 2a 16 2b 16 0a 16 3a 12 1b 10 1a 10 0b 10 3b 21
FLOORPLAN_UTILIZATION = 58 61
