# Slice hold repair on estimated wires, 1 GHz grade

# Pad only the ends that miss the margin. By default the repair also pads ends that meet it
# narrowly, such as the direct scan hops between flops of one leaf, which keep about 13 ps at FF.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only -verbose
