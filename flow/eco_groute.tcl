# Second session of an ECO with a fresh global route (RMR_ECO_GLOBAL_ROUTE =
# fresh): global and detailed route of the database that flow/eco.tcl left
# placed, then fill, supplies and the result as the eco variant's fill stage.
#
# On the top, global_route -end_incremental after the ECO's edits ran single
# threaded for over 110 minutes on 1,044 changed nets and was stopped (top
# run 13). Every signal wire is removed before the detailed route anyway, so
# the top is routed globally afresh, as in its global route stage (under 20
# minutes with repair there).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/eco_droute.tcl
set eco_dir $::env(RMR_ECO_RESULTS)
read_db $eco_dir/eco_placed.odb
set block [ord::get_db_block]

# Every signal wire goes first: global_route leaves a net that has wires
# alone, and the detailed router then finds no guide for it (DRT-0222).
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  rmr_eco_destroy_wire $net
}

source $::env(FASTROUTE_TCL)
if { [info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne "" } {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
pin_access
# A few overflows may remain: on top run 13's ECO, 6 of them (one on M4, five
# on M6 at a slice's spine edge, where its pins stand 0.126 um apart) after
# the 30 iterations, which the flow's own global route had ended with none.
# They are left to the detailed router, and the count is reported.
set args [expr { [info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : "-congestion_iterations 30 -verbose" }]
global_route -congestion_report_file $eco_dir/eco_congestion.rpt -allow_congestion {*}$args
write_guides $eco_dir/eco.guide

rmr_eco_detailed_route $eco_dir

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $eco_dir/6_1_fill.odb
