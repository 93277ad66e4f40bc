# Tile repair after detailed routing, 1 GHz grade

# Repair setup and limits on extracted wires with both corners loaded; hold follows in a session
# of the fast corner alone
repair_routed_timing -skip_hold -extract_args [list -ext_model_file $::env(RCX_RULES)]
