# Setup repair on the global routes

# The flow's own repair at this stage also pads hold with both corners loaded, which reads the
# ports and the slice drain pins short at FF. Repair setup and limits here, and leave hold to the
# fast corner's session after routing.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
# Call the repair without the flow's hold margin, so that it pads nothing that two corners read short
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
