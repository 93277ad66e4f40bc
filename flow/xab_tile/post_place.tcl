# Timing repair after placement

# Repair setup on the placed wires, since the wide buses and the SRAM controls cross the whole tile
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
