# SECOND REPAIR ON THE GLOBAL ROUTES
# In top-r6 the flow's one repair_timing call left hold at -15.9 ps on the
# overflow queue's inputs from the NE slice, with 918 violations found and
# only part of them mended, and one buffer drove a 625 ps slew into the pool
# bank's address logic. The same database took 53 hold buffers and met hold
# in a session that repaired hold alone. Slew, setup and hold are repaired
# once more, each on its own, and the changed nets get new guides.
# Detailed routing took top-r6's worst setup path from -13.2 ps on the
# global routes to -77.7 ps, so setup is repaired to a 20 ps margin here.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
