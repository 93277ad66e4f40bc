# Tile repair after detailed routing

# Repair hold on extracted wires, which the global-route estimate reads up to 5 ps high on the ingress pins
repair_routed_timing -hold_margin 15 -extract_args [list -ext_model_file $::env(RCX_RULES)]
