# Compact tile taps

# Drop the row pieces of the edge strips, which are narrower than a scan flop. The placer put
# flops there and the detailed placer then split their spare groups across a slice. The channels
# keep their rows for buffers and channel logic.
cut_rows -endcap_master $::env(TAP_CELL_NAME) -halo_width_x 0.54 -halo_width_y 0.54 \
  -row_min_width $::env(TILE_ROW_MIN_WIDTH)

source $::env(TILE_FLOW_DIR)/tapcell.tcl
