# Timing, area and Vt census of a placed database, in the functional mode
# Run through the flow's environment (make run), which gives the corners'
# libraries. Parasitics are estimated from placement unless told otherwise.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RMR_ODB)
set ::env(RMR_MODE) func

# After the clock tree (RMR_TREE = 1) the port budgets count from the built
# tree, and clock wires take M5's resistance as in the tree step. A routed
# database can be timed on its global routes (RMR_PARASITICS = global_routing).
if { [info exists ::env(RMR_TREE)] && $::env(RMR_TREE) } {
  set ::clock_tree_built 1
}
read_sdc $::env(RMR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(RMR_TREE)] && $::env(RMR_TREE) } {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}
if { [info exists ::env(RMR_PARASITICS)] && $::env(RMR_PARASITICS) eq "global_routing" } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report $::env(RMR_REPORT)
file mkdir [file dirname $report]

# paths
report_checks -corner slow -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > ${report}_setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > ${report}_hold_fast.rpt
report_checks -corner slow -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > ${report}_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${report}_electrical.rpt

# figures
set summary [open ${report}_summary.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0 other 0]
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if { [string match TAPCELL* $name] } {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt] } {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
  if { [regexp {^(DFF|SDF)} $name] } {
    incr flops
    if { [string match SDF* $name] } {
      incr scan_flops
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + [dict get $counts other]}]
puts $summary [format "cells %d flops %d scan_flops %d cell_area_um2 %.0f macro_area_um2 %.0f core_area_um2 %.0f utilization_pct %.1f" \
  $cells $flops $scan_flops $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "vt_pct LVT %.1f RVT %.1f SLVT %.1f" \
  [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
  [expr {100.0 * [dict get $counts SL] / $cells}]]
close $summary

set summary [open ${report}_summary.txt r]
puts [read $summary]
close $summary
report_design_area
