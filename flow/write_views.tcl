# Timing view of a level at one corner, and its abstract LEF
# Each corner is written in a session of its own: with several corners
# loaded, every view gets the slow corner's clock to output. The SDC must set
# no driving cell, or write_timing_model counts it into every arc: the
# slice's leaves them out with RMR_ABSTRACT set, and the top's sessions read
# a copy without them (flow/handoff.mk).

set corner $::env(RMR_CORNER)
set libraries $::env([string toupper $corner]_LIB_FILES)
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RMR_ODB)
set ::env(RMR_MODE) func
set ::env(RMR_ABSTRACT) 1

# A routed level is timed on its extracted parasitics with its built tree.
if { [info exists ::env(RMR_SPEF)] && $::env(RMR_SPEF) ne "" } {
  set ::clock_tree_built 1
  read_sdc $::env(RMR_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(RMR_SPEF)
} elseif { [info exists ::env(RMR_TREE)] && $::env(RMR_TREE) } {
  # a database with its tree built, before routing: interim views for the top
  set ::clock_tree_built 1
  read_sdc $::env(RMR_SDC)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_sdc $::env(RMR_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set views $::env(RMR_VIEWS)
file mkdir $views
set design $::env(DESIGN_NAME)
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
