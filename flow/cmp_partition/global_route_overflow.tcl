# A first pass of the partition to GDS that keeps the global route's
# overflow, for a placement whose global route does not converge (run m8:
# 4,290 overflowing edges at the north-west corner after 30 rip-up rounds,
# which stops the flow's global route with GRT-0116). The flow's stage with
# -allow_congestion on every route, its repair hook (grt.tcl) included, run
# by the ORFS run target with RUN_SCRIPT in place of do-5_1_grt and
# ROUTE_ALLOW_CONGESTION=1. Ten rip-up rounds, since the overflow did not
# fall after the fifth.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE
pin_access

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)

write_guides $::env(RESULTS_DIR)/route.guide
source_step_tcl POST GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
