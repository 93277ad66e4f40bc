# Tile hold repair after detailed routing, 1 GHz grade

# Extract every net exactly: the quick reading of most nets is some 2% off, and on the ports'
# short paths that reads as misses which sign-off does not see
set_extraction_rules_file $::env(RCX_RULES)
repair_routed_timing -skip_design -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
