# 1 GHz slice layout settings

# Start from the slice's settings and scripts, then change the clock and the clock tree work
include $(dir $(lastword $(MAKEFILE_LIST)))../xab_slice/config.mk
export SLICE_1GHZ_FLOW_DIR := $(PROJECT_ROOT)/flow/xab_slice_1ghz

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/xab_slice_1ghz/synth/xab_slice.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/xab_slice_1ghz_func.sdc
export SLICE_SDC_FILE = $(SDC_FILE)

# Clock tree
# The banks hang three levels above their leaf, and the scan chains are ordered by clock arrival
export POST_CTS_TCL = $(SLICE_1GHZ_FLOW_DIR)/post_cts.tcl
export BANK_CLOCK_LEVELS = 3
export BANK_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L
export SCAN_LEAF_ORDER = arrival

# Global route
# The stock repair at this stage pads hold with the flow's margin on ends that already meet it.
# The grade's own script repairs limits and setup as the stock one does, then hold through the
# same hook as after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SLICE_1GHZ_FLOW_DIR)/post_global_route.tcl
