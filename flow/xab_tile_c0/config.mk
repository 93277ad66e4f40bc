# C0 tile layout settings

# Start from the grade's tile on the compact outline, whose pins, feed points, grid, clock tree
# and hold sessions C0 keeps, then take the core clock of 850 MHz, the C0 netlist and slice
include $(dir $(lastword $(MAKEFILE_LIST)))../xab_tile_1ghz/config.mk
export TILE_C0_FLOW_DIR := $(PROJECT_ROOT)/flow/xab_tile_c0

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/c0/xab_tile/synth/xab_tile.v
export SDC_FILE = $(TILE_FLOW_DIR)/layout.sdc
export TILE_LAYOUT_SDC = $(TILE_FLOW_DIR)/layout.sdc
export SLICE_VIEWS = $(PROJECT_ROOT)/build/c0/xab_slice/views
export SLICE_GDS = $(PROJECT_ROOT)/build/c0/xab_slice/final/xab_slice.gds

# Clock tree
# Each K/V SRAM's gate joins the tree where the other tiles take the SRAM clock, and stands
# beside the SRAM pin, which it drives through a buffer
export PRE_CTS_TCL = $(TILE_C0_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TILE_C0_FLOW_DIR)/post_cts.tcl
