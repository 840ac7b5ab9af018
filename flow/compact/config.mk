include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
COMPACT_DIR := $(FLOW_DIR)/compact

# floorplan: the derivative's L at 70% of its core, from release 1.3's
# placed cells and the eight macros (the plan's Compact derivative section)
export CORE_FILL = 0.70
export DIE_AREA = 0.00 0.00 3200.00 0.00 3200.00 798.68 1919.84 798.68 1919.84 1600.04 0.00 1600.04
export CORE_AREA = 20.00 20.00 3180.00 20.00 3180.00 778.68 1899.84 778.68 1899.84 1580.04 20.00 1580.04

# macros at the corners of the L, pair 3 with a narrower channel
export MACRO_PLACEMENT_TCL = $(COMPACT_DIR)/macros.tcl

# pins at the derivative's own places
export PRE_IO_PLACEMENT_TCL = $(COMPACT_DIR)/pins.tcl

# what the floorplan check holds this outline to: the utilization band, and
# the core edges that each pair stands against, how far off, and its channel
FLOORPLAN_UTILIZATION = 69 71
FLOORPLAN_EDGE_TOLERANCE = 40
FLOORPLAN_PAIR_EDGES = 0 west north 1 north notch_west 2 west south 3 east south
FLOORPLAN_PAIR_CHANNELS = 100 100 100 80.48

$(HOOKED_RESULTS)/3_2_place_iop.odb: $(COMPACT_DIR)/pins.tcl $(COMPACT_DIR)/pins_frozen.tcl

# ECO stage: buffers and inverters that repair left without a load are removed
export ECO_REMOVE_UNLOADED = 1
