# Last session of the held-wire ECO route: the level's DEF with the rerouted
# nets spliced in (flow/eco_splice.py) becomes the eco variant's fill stage.
# A database read from DEF has no global connection rules, so the level's
# own two (flow/rmr_*/pdn.tcl) are given again before the fill cells are
# joined to the rails.
#
# RMR_HELD_SPLICED  the spliced DEF
# RMR_HELD_NETS     the rerouted nets, one a line
# RMR_ECO_RESULTS   the eco variant's results folder (6_1_fill.odb)
#
# The router does not check every rule between a routed net and special
# wiring: the first held route on top run 16 ended with 0 markers in the
# router, and sign-off then found 12 (corner spacing, end-of-line) between
# rerouted and held nets. With every net regular again, the router's checker
# runs over each rerouted net's extent, and the nets named in its markers
# are written to held_more.txt for another held route that takes them too
# (make top-eco).

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RMR_HELD_SPLICED)
set block [ord::get_db_block]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

set fillers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    incr fillers
  }
}
if { $fillers == 0 } {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

# every signal net keeps a wire
set open 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  if { [$net getWire] eq "NULL" } {
    utl::warn FLW 1047 "held route: [$net getName] has no wire"
    incr open
  }
}
if { $open > 0 } {
  utl::error FLW 1048 "held route: $open nets without wires"
}
write_db $::env(RMR_ECO_RESULTS)/6_1_fill.odb

set names {}
set f [open $::env(RMR_HELD_NETS)]
foreach line [split [read $f] "\n"] {
  set line [string trim $line]
  if { $line ne "" } {
    lappend names $line
  }
}
close $f
# a wire's extent (dbWire's own box is an optional that Tcl cannot read)
proc rmr_wire_box { wire } {
  set pitr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set box {}
  $pitr begin $wire
  while { [$pitr getNextPath $path] } {
    while { [$pitr getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { $box eq {} } {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr { min($x0, [$shape xMin]) }] [expr { min($y0, [$shape yMin]) }] \
          [expr { max($x1, [$shape xMax]) }] [expr { max($y1, [$shape yMax]) }]]
      }
    }
  }
  return $box
}
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)
set dbu [$block getDbUnitsPerMicron]
set margin $dbu
set die [$block getDieArea]
set report $::env(RMR_ECO_RESULTS)/held_drc.rpt
set out [open $report w]
set index 0
foreach name $names {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getWire] eq "NULL" } {
    utl::error FLW 1049 "held route: $name has no wire to check"
  }
  lassign [rmr_wire_box [$net getWire]] x0 y0 x1 y1
  set area [list [expr { max($x0 - $margin, [$die xMin]) }] [expr { max($y0 - $margin, [$die yMin]) }] \
    [expr { min($x1 + $margin, [$die xMax]) }] [expr { min($y1 + $margin, [$die yMax]) }]]
  set part $::env(RMR_ECO_RESULTS)/held_drc_$index.rpt
  drt::check_drc -box $area -output_file $part
  if { ![file exists $part] } {
    utl::error FLW 1050 "held route: the check of $name wrote no report"
  }
  set f [open $part]
  puts -nonewline $out [read $f]
  close $f
  file delete $part
  incr index
}
close $out

# Markers on a rerouted net, counted once each, and the held nets in them.
# The checker also reports markers of nets that were not touched (an
# end-of-line keep-out of one net with itself, say), which the level had
# before the ECO and sign-off passed; those are left out.
set f [open $report]
set text [read $f]
close $f
set records [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text]
if { [regexp -all {violation type} $text] != [llength $records] / 4 } {
  utl::error FLW 1052 "held route: unread lines in $report"
}
set markers [dict create]
set more [dict create]
set kept ""
foreach {record type sources bbox} $records {
  set in_marker [lmap {m name} [regexp -all -inline {net:(\S+)} $sources] { set name }]
  set rerouted 0
  foreach name $in_marker {
    if { [lsearch -exact $names $name] >= 0 } {
      set rerouted 1
    }
  }
  if { !$rerouted } {
    continue
  }
  if { ![dict exists $markers "$type $bbox"] } {
    append kept "violation type: $type\n\tsrcs: $sources\n\tbbox = $bbox\n"
  }
  dict set markers "$type $bbox" 1
  foreach name $in_marker {
    if { [lsearch -exact $names $name] < 0 } {
      dict set more $name 1
    }
  }
}
set f [open $::env(RMR_ECO_RESULTS)/held_markers.txt w]
puts $f [dict size $markers]
close $f
set f [open $::env(RMR_ECO_RESULTS)/held_markers.rpt w]
puts -nonewline $f $kept
close $f
set f [open $::env(RMR_ECO_RESULTS)/held_more.txt w]
foreach name [dict keys $more] {
  puts $f $name
}
close $f
utl::info FLW 1051 "held route: [dict size $markers] markers along the rerouted nets, [dict size $more] held nets in them"
