# CI checks of a placed database: constraints that match nothing,
# unconstrained endpoints, illegal macros and unconnected supplies
# Run through the flow's environment (make run). Each failure is counted and
# the script ends on an error if there is any.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RMR_ODB)
set failures {}

# names in the SDC
# Every object query is wrapped while the SDC is read, so that one which
# finds nothing is listed, whether it warns or not.
set ::rmr_unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::rmr_original_$query
  proc ::$query { args } [format {
    set found [::rmr_original_%1$s {*}$args]
    if { ![llength $found] } {
      lappend ::rmr_unmatched [concat %1$s $args]
    }
    return $found
  } $query]
}
set ::env(RMR_MODE) func
read_sdc $::env(RMR_SDC)
foreach query $queries {
  rename ::$query {}
  rename ::rmr_original_$query ::$query
}
foreach unmatched $::rmr_unmatched {
  lappend failures "SDC query matches nothing: $unmatched"
}

# endpoints
if { ![check_setup -unconstrained_endpoints] } {
  lappend failures "unconstrained endpoints (listed above by check_setup)"
}
if { ![check_setup -no_clock -multiple_clock -loops -generated_clocks] } {
  lappend failures "unclocked registers, loops or clock definition faults (listed above)"
}

# macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
if { $grid <= 0 } {
  set grid 1
}
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  lappend macros $inst
  if { [$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER} } {
    lappend failures "macro $name is not placed ([$inst getPlacementStatus])"
    continue
  }
  if { [$inst getOrient] ni {R0 MY MX R180} } {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set box [[lindex $macros $i] getBBox]
  for { set j [expr {$i + 1}] } { $j < [llength $macros] } { incr j } {
    set other [[lindex $macros $j] getBBox]
    if { [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] \
           && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax] } {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
utl::info FLW 930 "[llength $macros] macros checked"

# supplies
# The grid itself is checked where it is built (flow/check_grid.tcl), since
# cells are not on rows yet at global placement.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr unconnected
      if { $unconnected <= 10 } {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if { $unconnected > 10 } {
  lappend failures "[expr {$unconnected - 10}] more unconnected supply pins"
}
if { [llength $failures] } {
  foreach failure $failures {
    puts "CI CHECK FAILED: $failure"
  }
  utl::error FLW 931 "[llength $failures] CI checks failed"
}
puts "CI CHECKS PASSED"
