# 1 GHz tile layout settings

# Start from the compact tile, whose outline, pins and feed points the grade keeps
include $(dir $(lastword $(MAKEFILE_LIST)))../xab_tile_compact/config.mk
export TILE_1GHZ_FLOW_DIR := $(PROJECT_ROOT)/flow/xab_tile_1ghz

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/xab_tile_1ghz/synth/xab_tile.v
export SDC_FILE = $(TILE_1GHZ_FLOW_DIR)/layout.sdc
export TILE_LAYOUT_SDC = $(TILE_1GHZ_FLOW_DIR)/layout.sdc

# Libraries
# Repair may take SLVT cells, which the specification allows up to 28% of the top's cells
export SLICE_VIEWS = $(PROJECT_ROOT)/build/xab_slice_1ghz/views
export SLICE_GDS = $(PROJECT_ROOT)/build/xab_slice_1ghz/final/xab_slice.gds
export ASAP7_USE_VT = RVT LVT SLVT

# Pins at the places of the compact tile
export PRE_IO_PLACEMENT_TCL = $(TILE_1GHZ_FLOW_DIR)/pins.tcl
export TILE_PIN_PLACES = $(TILE_1GHZ_FLOW_DIR)/pin_places.txt

# Power grid with the north band's corners strengthened
export PDN_TCL = $(TILE_1GHZ_FLOW_DIR)/pdn.tcl

# Placement
# The core reset synchronizer stands between the middle slices, halfway between its outputs
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_1GHZ_FLOW_DIR)/reset_region.tcl
export RESET_SYNC_CELLS = u_core_reset.*
export RESET_REGION_HEIGHT = 20
# Take the clock gates' SLVT twins, since the gates' enables close the broadcast and drain ports
export POST_DETAIL_PLACE_TCL = $(TILE_1GHZ_FLOW_DIR)/post_place.tcl

# Clock tree
# The ingress registers get a tree of their own, fed 40 ps (slow corner) ahead of the others' mean
export PRE_CTS_TCL = $(TILE_1GHZ_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TILE_1GHZ_FLOW_DIR)/post_cts.tcl
export PORT_CLOCK_EARLY = 40
export PORT_CLOCK_ROOT_CELL = BUFx12f_ASAP7_75t_L
# The broadcast column clock gates, whose enables come from bc_ready, clock a buffer later
export GATE_LATE_CELLS = ^u_egress\.g_bc_column\\?\[[0-9]\\?\]\.u_gate\.u_icg$$
export GATE_LATE_BUFFER = BUFx4f_ASAP7_75t_L
export GATE_LATE_BUFFERS = 1

# Routing
# Hold is repaired in sessions of the fast corner alone, after the tree and after routing
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TILE_1GHZ_FLOW_DIR)/post_global_route.tcl
