# Slice layout settings

SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(SLICE_FLOW_DIR)/../..)
COMMON_FLOW_DIR := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = xab_slice
export DESIGN_NICKNAME = xab_slice
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/xab_slice/synth/xab_slice.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/xab_slice_func.sdc
export SLICE_SDC_FILE = $(SDC_FILE)

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The bank column fills the west side of the core from top to bottom (1248 rows,
# 336.96 um). The logic strip east of it holds the final cells at 56%: about
# 3,446 um2 of cells with scan, spares, taps, tree, port and repair buffers need
# 6,154 um2 beside the 5,618 um2 of banks, and the core of 647 sites (34.938 um)
# leaves 6,154 um2.
export DIE_AREA ?= 0 0 35.802 338.04
export CORE_AREA ?= 0.432 0.54 35.370 337.50
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 0.5 0.5
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.54
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Scan, four chains on the core clock
export SCAN_DOMAINS = clk_core:4

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_RESIZE_TCL = $(COMMON_FLOW_DIR)/output_buffers.tcl
export OUTPUT_BUFFER_PORTS = *

# Spares
# Two groups stand beside the scheduler for the pass-over count of the respin.
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/spares.tcl
export SPARE_SHARE = 0.03
export SPARE_GROWTH = 1.15
export SPARE_REACH = 20
export SPARE_CLOCK = clk_core
export SPARE_NEAR = u_sched*
export SPARE_NEAR_COUNT = 2

# Clock tree
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/post_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 20
# Repair hold to 15 ps by the router's estimate, because the sign-off reads port and
# scan paths up to 3 ps lower, and a slice path can read a few ps lower in the tile
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Routing
export ROUTING_LAYER_ADJUSTMENT = 0.25

# Reports
export SKIP_REPORT_METRICS = 1
