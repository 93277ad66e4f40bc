# Buffers at the ports and slice pins

source $::env(COMMON_FLOW_DIR)/output_buffers.tcl
source $::env(TILE_FLOW_DIR)/slice_buffers.tcl
