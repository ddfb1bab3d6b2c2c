# Detailed route of a few nets on a routed level, every other wire held
#
# Rerouting a handful of nets on a routed database lets the detailed router
# rip up and reroute their neighbours too, and where tracks run short (the
# slice's SRAM pin edges, the top after its local ECO) it spreads markers
# over many nets (slice run 22e's trials: 5 to 62 markers; top run 16's ECO:
# 432,581). Here the router gets only the nets named in RMR_HELD_NETS: in a
# scratch session read from the level's DEF, every other signal net is made
# special, its wiring copied shape by shape as special wiring, so the router
# treats it as fixed metal. The named nets are routed on the guides of
# RMR_HELD_GUIDES, or on a new global route of only those nets when that is
# empty. The result is written as a DEF, whose named nets'
# wiring flow/eco_splice.py puts back into the level's own DEF.
#
# RMR_HELD_DEF     the level's routed DEF (written from its database)
# RMR_HELD_NETS    file with one net name a line
# RMR_HELD_GUIDES  guide file of a global route of the level, or empty
# RMR_HELD_OUT     folder for route.def, route_drc.rpt and routed.txt (the
#                  named and near nets, whose wiring goes into the splice)
# RMR_HELD_HALO    um (default 0): nets with wiring this close to a named
#                  net's old wiring or cells stay regular, keep their
#                  wires and get guides around them, so the router may move
#                  them and checks every rule between them and the named
#                  nets. The router does not check corner spacing and
#                  end-of-line rules against special wiring: with no halo,
#                  top run 16's ECO routed clean in the router and sign-off
#                  found 12 such markers.
# RMR_HELD_KEEPOUT 1: V4 keep-out beside the macros' vertical edges, where a
#                  via's M4 would stand within the wide-metal spacing of the
#                  macro's M4 obstruction (only in this scratch session)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RMR_HELD_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out $::env(RMR_HELD_OUT)
file mkdir $out

set names {}
set f [open $::env(RMR_HELD_NETS)]
foreach line [split [read $f] "\n"] {
  set line [string trim $line]
  if { $line ne "" } {
    lappend names $line
  }
}
close $f
if { [llength $names] == 0 } {
  utl::error FLW 1040 "held route: no net named in $::env(RMR_HELD_NETS)"
}
set targets [dict create]
foreach name $names {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 1041 "held route: no net $name in the DEF"
  }
  if { [$net isSpecial] } {
    utl::error FLW 1042 "held route: $name is a special net"
  }
  dict set targets $name $net
}

set ::pitr [odb::dbWirePathItr]
set ::path [odb::dbWirePath]
set ::path_shape [odb::dbWirePathShape]

# each shape of a wire: {layer xMin yMin xMax yMax}, a via on both its layers
proc rmr_wire_shapes { wire } {
  set shapes {}
  $::pitr begin $wire
  while { [$::pitr getNextPath $::path] } {
    while { [$::pitr getNextShape $::path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $::path_shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        lappend shapes [concat [[$via getBottomLayer] getName] $box]
        lappend shapes [concat [[$via getTopLayer] getName] $box]
      } else {
        lappend shapes [concat [[$shape getTechLayer] getName] $box]
      }
    }
  }
  return $shapes
}

# Nets near the named ones: their wiring or their cells within the halo of
# the named nets' old wiring or of the cells on them, found on 5 um buckets.
set halo [expr { [info exists ::env(RMR_HELD_HALO)] && $::env(RMR_HELD_HALO) ne "" ?
  round($::env(RMR_HELD_HALO) * $dbu) : 0 }]
set near [dict create]
if { $halo > 0 } {
  set ::bucket [expr { 5 * $dbu }]
  set zone [dict create]
  proc rmr_mark { zone_name x0 y0 x1 y1 } {
    upvar $zone_name zone
    for { set i [expr { $x0 / $::bucket }] } { $i <= $x1 / $::bucket } { incr i } {
      for { set j [expr { $y0 / $::bucket }] } { $j <= $y1 / $::bucket } { incr j } {
        dict lappend zone "$i,$j" [list $x0 $y0 $x1 $y1]
      }
    }
  }
  proc rmr_hits { zone_name x0 y0 x1 y1 } {
    upvar $zone_name zone
    for { set i [expr { $x0 / $::bucket }] } { $i <= $x1 / $::bucket } { incr i } {
      for { set j [expr { $y0 / $::bucket }] } { $j <= $y1 / $::bucket } { incr j } {
        if { ![dict exists $zone "$i,$j"] } {
          continue
        }
        foreach box [dict get $zone "$i,$j"] {
          lassign $box a b c d
          if { $x0 <= $c && $x1 >= $a && $y0 <= $d && $y1 >= $b } {
            return 1
          }
        }
      }
    }
    return 0
  }
  dict for {name net} $targets {
    set boxes {}
    if { [$net getWire] ne "NULL" } {
      foreach shape [rmr_wire_shapes [$net getWire]] {
        lappend boxes [lrange $shape 1 4]
      }
    }
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      if { ![[[$iterm getInst] getMaster] isBlock] } {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      rmr_mark zone [expr { max($x0 - $halo, 0) }] [expr { max($y0 - $halo, 0) }] [expr { $x1 + $halo }] [expr { $y1 + $halo }]
    }
  }

  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $targets [$net getName]] || [$net getWire] eq "NULL" } {
      continue
    }
    foreach shape [rmr_wire_shapes [$net getWire]] {
      lassign $shape layer x0 y0 x1 y1
      if { [rmr_hits zone $x0 $y0 $x1 $y1] } {
        dict set near [$net getName] $net
        break
      }
    }
  }
}

# Every other signal net becomes special, with its wiring as special wiring.
set held 0
set boxes 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $targets [$net getName]] || [dict exists $near [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $pitr begin $wire
  while { [$pitr getNextPath $path] } {
    while { [$pitr getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        set bbox [$via getBBox]
        set x [expr { [$shape xMin] - [$bbox xMin] }]
        set y [expr { [$shape yMin] - [$bbox yMin] }]
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 1043 "held route: $held nets held as special wiring ($boxes shapes), [dict size $targets] to route, [dict size $near] near them kept routable"

dict for {name net} $targets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

if { [info exists ::env(RMR_HELD_KEEPOUT)] && $::env(RMR_HELD_KEEPOUT) } {
  set m5 [$tech findLayer M5]
  set v4 [$tech findLayer V4]
  set xs [[$block findTrackGrid $m5] getGridX]
  set keep [expr { round(0.095 * $dbu) }]
  set cut_half [expr { round(0.012 * $dbu) }]
  set cut_space [expr { round(0.034 * $dbu) }]
  set zones 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set b [$inst getBBox]
    foreach side {west east} {
      set edge [expr { $side eq "west" ? [$b xMin] : [$b xMax] }]
      set legal {}
      foreach x $xs {
        set d [expr { $side eq "west" ? $edge - $x : $x - $edge }]
        if { $d >= $keep && ($legal eq {} || $d < $legal) } {
          set legal $d
        }
      }
      set start $cut_space
      set end [expr { $legal - $cut_half - $cut_space }]
      if { $end <= $start } {
        continue
      }
      if { $side eq "west" } {
        odb::dbObstruction_create $block $v4 [expr { $edge - $end }] [$b yMin] [expr { $edge - $start }] [$b yMax]
      } else {
        odb::dbObstruction_create $block $v4 [expr { $edge + $start }] [$b yMin] [expr { $edge + $end }] [$b yMax]
      }
      incr zones
    }
  }
  utl::info FLW 1044 "held route: $zones V4 keep-out strips beside macro edges"
}

set_thread_count $::env(NUM_CORES)
# The DEF carries no routing layer range: the platform's global route setup
# gives it (set_routing_layers), which the detailed router reads too.
source $::env(FASTROUTE_TCL)
if { [info exists ::env(RMR_HELD_GUIDES)] && $::env(RMR_HELD_GUIDES) ne "" } {
  read_guides $::env(RMR_HELD_GUIDES)
} else {
  # The global router routes the named nets (the near ones have wires and
  # are left alone); each near net's guides are the global routing cells
  # under its own wiring, on its layers.
  global_route -allow_congestion -verbose
  if { [dict size $near] > 0 } {
    write_guides $out/named.guide
    set f [open $out/named.guide]
    set text [read $f]
    close $f
    set grid [$block getGCellGrid]
    set gx [$grid getGridX]
    set gy [$grid getGridY]
    set die [$block getDieArea]
    proc rmr_cell_floor { values v } {
      set best [lindex $values 0]
      foreach g $values {
        if { $g <= $v } { set best $g } else { break }
      }
      return $best
    }
    proc rmr_cell_ceil { values v limit } {
      foreach g $values {
        if { $g > $v } { return $g }
      }
      return $limit
    }
    set guides [open $out/held.guide w]
    puts -nonewline $guides $text
    dict for {name net} $near {
      set cells [dict create]
      foreach shape [rmr_wire_shapes [$net getWire]] {
        lassign $shape layer x0 y0 x1 y1
        set cell [list [rmr_cell_floor $gx $x0] [rmr_cell_floor $gy $y0] \
          [rmr_cell_ceil $gx $x1 [$die xMax]] [rmr_cell_ceil $gy $y1 [$die yMax]] $layer]
        dict set cells $cell 1
      }
      puts $guides $name
      puts $guides "("
      foreach cell [dict keys $cells] {
        puts $guides [join $cell " "]
      }
      puts $guides ")"
    }
    close $guides
    read_guides $out/held.guide
  }
}
set end_iter [expr { [info exists ::env(RMR_HELD_END_ITER)] ? $::env(RMR_HELD_END_ITER) : 20 }]
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $end_iter -verbose 1

set markers 0
if { [file exists $out/route_drc.rpt] } {
  set f [open $out/route_drc.rpt]
  set markers [regexp -all {violation type} [read $f]]
  close $f
}
dict for {name net} $targets {
  if { [$net getWire] eq "NULL" } {
    utl::error FLW 1045 "held route: $name has no wire after the route"
  }
}
utl::info FLW 1046 "held route: $markers markers after the route"
write_def $out/route.def
# the nets whose wiring the result may have changed, for the splice
set f [open $out/routed.txt w]
foreach name [concat [dict keys $targets] [dict keys $near]] {
  puts $f $name
}
close $f
