# Second session of the top's local ECO (flow/eco_local.tcl): global and
# detailed route of the database that it left placed, then fill, supplies
# and the result as the eco variant's fill stage.
#
# On the top, global_route -end_incremental after an ECO's edits ran single
# threaded for over 110 minutes on 1,044 changed nets (top run 13), and a
# detailed route of only the changed nets, the other wires kept, counted
# 432,581 markers at half of the die in its first pass (top run 16). Every
# signal wire goes, and the top is routed globally afresh, as in its global
# route stage, then in detail.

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
