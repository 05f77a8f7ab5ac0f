# GLOBAL ROUTING AGAIN WITH THE ALLOCATOR'S RESERVES
# Run by make after the global routing stage (top-alloc-grt in flow/top.mk):
# the stage's result is routed globally once more with the allocator's corner
# reserves of global_route.tcl (TOP_ALLOC_RESERVE), and its guides and
# database are written over the stage's. Nothing is repaired on the new
# routes; the routed ECO repairs them after detailed routing. This made
# top-r32 from top-r24 (runs/layout-2.rst, section The allocator's corner).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
set ::env(TOP_ALLOC_RESERVE) 1
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_alloc_reroute.rpt \
  -congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
