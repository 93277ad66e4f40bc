# Compact tile layout settings

# Start from the tile's settings and scripts, then change the outline and the hold work
include $(dir $(lastword $(MAKEFILE_LIST)))../xab_tile/config.mk
export COMPACT_FLOW_DIR := $(PROJECT_ROOT)/flow/xab_tile_compact

# Floorplan
# The specification derives these bands from the measured 1.0 layout. The die comes out at
# 160.002 x 460.35 um, just large enough to keep all 154 feed points of the chip's grid.
export TILE_NORTH_BAND = 13.23
export TILE_EGRESS_STRIP = 20
export TILE_SLICE_CHANNEL = 3.726
export TILE_EDGE_STRIP = 1.727
export TILE_PAIR_CHANNEL = 5.8

# Rows narrower than a scan flop and its spare group are left out
export TAPCELL_TCL = $(COMPACT_FLOW_DIR)/tapcell.tcl
export TILE_ROW_MIN_WIDTH = 2.0

# Clock tree
# The ingress registers ask for their clock 45 ps (slow corner) ahead of the tree, the SRAMs
# hang two levels above their leaf, and the scan chains are ordered by clock arrival
export PRE_CTS_TCL = $(COMPACT_FLOW_DIR)/pre_cts.tcl
export PORT_CLOCK_CELLS = u_ingress.*
export PORT_CLOCK_LEAD = 0.045
export POST_CTS_TCL = $(COMPACT_FLOW_DIR)/post_cts.tcl

# Placement
# Keep registers out of the slice channels, where no spare group or band logic stands near them
export TILE_CHANNEL_DENSITY = 2
