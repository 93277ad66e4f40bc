# Repair on the global routes, 1 GHz slice

# Repair slew, capacitance and fanout
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Repair setup, then hold on the ends that miss the margin
estimate_parasitics -global_routing
repair_timing_helper -setup
source $::env(HOLD_REPAIR_TCL)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Report the repaired slack
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
