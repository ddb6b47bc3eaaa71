# A first pass of the top to GDS keeps the global route's overflow, so that
# the detailed router and the checks show where it lies. The flow's own
# global_route.tcl cannot do that: its incremental route after power
# recovery stops on the same overflow (GRT-0116) even when the first route
# allowed it. This script is that stage without the recovery, run by the
# ORFS run target with RUN_SCRIPT in place of do-5_1_grt.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE
pin_access

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 20 -congestion_report_iter_step 5 -verbose -allow_congestion

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
