# One detailed route attempt of an ECO pass, in a session of its own
# Run by make slice-eco after flow/eco.tcl has written the pass's edits
# (RMR_ECO_ROUTE_SESSIONS) and again while an attempt asks for another
# (flow/eco_droute.tcl, rmr_eco_route_attempt). The pass's folder
# (RMR_ECO_RESULTS) holds the database to route, eco_route_in.odb, the
# guides of the pass's incremental global route, eco.guide, and the
# attempt's verdict, eco_route.status: again, or done once the result is
# written as the fill stage (6_1_fill.odb).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/eco_droute.tcl
set eco_dir $::env(RMR_ECO_RESULTS)
set attempt $::env(RMR_ECO_ATTEMPT)
read_db $eco_dir/eco_route_in.odb
source $::env(FASTROUTE_TCL)
read_guides $eco_dir/eco.guide
set status [rmr_eco_route_attempt $eco_dir $attempt]
if { $status eq "again" } {
  write_db $eco_dir/eco_route_in.odb
} else {
  # filler cells, supplies, result
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $eco_dir/6_1_fill.odb
}
set stream [open $eco_dir/eco_route.status w]
puts $stream $status
close $stream
utl::info FLW 1072 "ECO: route attempt $attempt: $status"
