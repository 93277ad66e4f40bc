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
