# Tile hold repair after detailed routing, 1 GHz grade

# Extract every net exactly: the quick reading of most nets is some 2% off, and on the ports'
# short paths that reads as misses which sign-off does not see
set_extraction_rules_file $::env(RCX_RULES)

# Pad only the ends that miss the margin. By default the repair also pads ends that meet it
# narrowly, which took 2,128 of its 2,895 buffers and left the ingress inputs 34 to 55 ps of
# hold slack against the 15 ps aim.
repair_routed_timing -skip_design -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES) -exact] \
  -hold_args [list -hold_missed_only]
