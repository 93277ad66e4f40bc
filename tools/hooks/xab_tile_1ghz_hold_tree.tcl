# Tile hold repair after the clock tree, 1 GHz grade

# Pad only the ends that miss the margin, as after routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -hold_missed_only -verbose
