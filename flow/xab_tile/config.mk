# Tile layout settings

export TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TILE_FLOW_DIR)/../..)
export COMMON_FLOW_DIR := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = xab_tile
export DESIGN_NICKNAME = xab_tile
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/xab_tile/synth/xab_tile.v
export SDC_FILE = $(TILE_FLOW_DIR)/layout.sdc
export TILE_CONSTRAINTS = $(PROJECT_ROOT)/constraints

# Libraries and corners, with the slice's views per corner
export SLICE_VIEWS ?= $(PROJECT_ROOT)/build/xab_slice/views
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/xab_slice.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLICE_GDS ?= $(PROJECT_ROOT)/build/xab_slice/final/xab_slice.gds
export ADDITIONAL_GDS = $(SLICE_GDS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/xab_slice_slow.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/xab_slice_fast.lib $(ADDITIONAL_LIBS)

# Floorplan
# Band heights, channels and strips in um. The outline script adds them to the slice and SRAM
# sizes read from their views, so the die follows the slice.
export TILE_CORE_MARGIN = 1.08
export TILE_NORTH_BAND = 18
export TILE_EGRESS_STRIP = 30
export TILE_SRAM_GAP = 2.7
export TILE_SLICE_CHANNEL = 4
export TILE_EDGE_STRIP = 4
export TILE_PAIR_CHANNEL = 6
export PRE_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TILE_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 0.54 0.54
export TAPCELL_TCL = $(TILE_FLOW_DIR)/tapcell.tcl
# Tap with the slice's own tap cell. The well check at the tile counts only taps of masters that
# the tile places itself, so the slices' wells would show as untied beside a different tap.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Scan: six core and two fabric chains after the sixteen slice chains
export SCAN_DOMAINS = clk_core:6 clk_fabric:2
export SCAN_FIRST_PORT = 16
export SCAN_NOT_LAST = *stage1_q*

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(TILE_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PRE_RESIZE_TCL = $(TILE_FLOW_DIR)/pre_resize.tcl
export OUTPUT_BUFFER_PORTS = scan_out*
export PRE_DETAIL_PLACE_TCL = $(TILE_FLOW_DIR)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW_DIR)/post_place.tcl

# Spares
# Two groups stand beside the register file for the sticky status bit of the respin.
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/spares.tcl
export SPARE_SHARE = 0.03
export SPARE_GROWTH = 1.25
export SPARE_REACH = 20
export SPARE_CLOCK = clk_core
export SPARE_NEAR = u_regs*
export SPARE_NEAR_COUNT = 2

# Clock tree
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/post_cts.tcl
export TILE_LAYOUT_SDC = $(TILE_FLOW_DIR)/layout.sdc
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
# Repair hold to 15 ps by the router's estimate, because the sign-off reads the band's
# scan hops up to 3 ps lower
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Routing
export ROUTING_LAYER_ADJUSTMENT = 0.25

# Reports
export SKIP_REPORT_METRICS = 1
