# Slice global route
# The stock step routes once more after each repair and after power
# recovery, and those incremental routes stop on congestion even where the
# first pass allows it. The slice's repair is done after the tree, so this
# step routes once, with its congestion allowed, and writes what detailed
# routing reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_DIR)/grt_pre.tcl
source $::env(FASTROUTE_TCL)

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 40 -congestion_report_iter_step 10 -allow_congestion -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
