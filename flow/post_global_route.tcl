# Setup, slew and capacitance are repaired on global-route parasitics with margins for what detailed routing
# adds: run r12 lost 69 ps of setup at SS between this repair's estimate and the routed extraction, and its
# worst routed path had a 346 ps slew on a net that the estimate had passed. Hold keeps the flow's margin of
# zero, since 5 ps took 92 minutes and 4,000 more buffers and left worse hold at FF (run r14).
set ::env(SETUP_SLACK_MARGIN) 30
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement -max_displacement {1000 400}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_global_route_repair.rpt
estimate_parasitics -global_routing
