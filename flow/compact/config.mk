include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
COMPACT_DIR := $(FLOW_DIR)/compact

# floorplan: the derivative's L at 70% of its core, from release 1.3's
# placed cells and the eight macros (the plan's Compact derivative section)
export CORE_FILL = 0.70
export DIE_AREA = 0.00 0.00 3192.80 0.00 3192.80 798.68 1915.52 798.68 1915.52 1596.26 0.00 1596.26
export CORE_AREA = 20.00 20.00 3172.80 20.00 3172.80 778.68 1895.52 778.68 1895.52 1576.26 20.00 1576.26

# macros at the corners of the L, pair 3 with a narrower channel
export MACRO_PLACEMENT_TCL = $(COMPACT_DIR)/macros.tcl

# pins at the derivative's own places
export PRE_IO_PLACEMENT_TCL = $(COMPACT_DIR)/pins.tcl

# what the floorplan check holds this outline to: the utilization band, and
# the core edges that each pair stands against, how far off, and its channel
FLOORPLAN_UTILIZATION = 69 71
FLOORPLAN_EDGE_TOLERANCE = 40
FLOORPLAN_PAIR_EDGES = 0 west north 1 north notch_west 2 west south 3 east south
FLOORPLAN_PAIR_CHANNELS = 100 100 100 80

$(HOOKED_RESULTS)/3_2_place_iop.odb: $(COMPACT_DIR)/pins.tcl $(COMPACT_DIR)/pins_frozen.tcl
