# C0 slice layout settings

# Start from the grade's slice, whose outline, floorplan, spares and tree are the slice's, then
# take the core clock of 850 MHz and the C0 netlist with its bank clock gates
include $(dir $(lastword $(MAKEFILE_LIST)))../xab_slice_1ghz/config.mk
export SLICE_C0_FLOW_DIR := $(PROJECT_ROOT)/flow/xab_slice_c0

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/c0/xab_slice/synth/xab_slice.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/xab_slice_func.sdc
export SLICE_SDC_FILE = $(SDC_FILE)

# Clock tree
# Each bank's gate takes the clock BANK_CLOCK_LEVELS levels above the nearest leaf, where the
# grade's banks take theirs, and drives the bank through a buffer beside its pin
export PRE_CTS_TCL = $(SLICE_C0_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(SLICE_C0_FLOW_DIR)/post_cts.tcl
export BANK_CLOCK_LEVELS = 3
