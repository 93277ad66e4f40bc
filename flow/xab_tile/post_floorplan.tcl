# Floorplan additions

source $::env(COMMON_FLOW_DIR)/scan_swap.tcl
source $::env(TILE_FLOW_DIR)/slice_latency.tcl
