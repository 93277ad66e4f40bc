# Slice repair after detailed routing

# Repair hold and setup on extracted wires, which the global-route estimate misses by up to 40 ps
repair_routed_timing -hold_margin 15 -extract_args [list -ext_model_file $::env(RCX_RULES)]
