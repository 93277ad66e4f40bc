# Slice repair after detailed routing, 1 GHz grade

# Repair hold and setup on extracted wires, padding only the ends that miss the hold margin
repair_routed_timing -hold_margin 15 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -hold_args [list -hold_missed_only]
