# Detailed route of an ECO, with the nets that it leaves marked routed again
# Sourced by flow/eco.tcl.
#
# A detailed route of a routed database can end with a few markers, and a
# second route of the marked nets can stop with DRT-1231 on a pin of a net
# that was not touched, whose neighbours' wires leave it without an access
# point (slice run 22: two markers at one SRAM pin, then DRT-1231 on a scan
# enable pin of the input buffer). Each such net loses its wires too, and the
# router runs again; routing the marked net and that scan enable net again
# cleared both markers (slice run 22b).

proc rmr_eco_destroy_wire { net } {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# the nets named in a router marker report
proc rmr_eco_marked_nets { report } {
  set block [ord::get_db_block]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if { $net eq "NULL" } {
      utl::error FLW 971 "ECO: marker report names net $name, which the database does not have"
    }
    if { ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# With RMR_ECO_ROUTE_HALO (um) set, the signal nets of every cell within that
# distance of a marker are routed again as well. On slice run 28's first ECO
# pass, routing only the marked nets again took the markers at the header
# store's north corners from 13 to 25: the router had no room beside the
# kept wires of their neighbours. Clock nets keep their wires.
proc rmr_eco_rip_halo { report } {
  if { ![info exists ::env(RMR_ECO_ROUTE_HALO)] || $::env(RMR_ECO_ROUTE_HALO) eq "" || $::env(RMR_ECO_ROUTE_HALO) <= 0 } {
    return
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set halo [expr { int($::env(RMR_ECO_ROUTE_HALO) * $units) }]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set boxes {}
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [expr { int($x1 * $units) - $halo }] [expr { int($y1 * $units) - $halo }] \
      [expr { int($x2 * $units) + $halo }] [expr { int($y2 * $units) + $halo }]]
  }
  if { [llength $boxes] != [rmr_eco_marker_count $report] } {
    utl::error FLW 1064 "ECO: [rmr_eco_marker_count $report] markers but [llength $boxes] boxes read from $report"
  }
  set nets [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign $marker bx1 by1 bx2 by2
      if { [$box xMax] < $bx1 || [$box xMin] > $bx2 || [$box yMax] < $by1 || [$box yMin] > $by2 } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK} } {
          dict set nets [$net getName] $net
        }
      }
      break
    }
  }
  dict for {name net} $nets {
    rmr_eco_destroy_wire $net
  }
  utl::info FLW 1065 "ECO: [dict size $nets] nets within $::env(RMR_ECO_ROUTE_HALO) um of [llength $boxes] markers routed again"
}

# Removes the wires of every signal net of fewer than max_pins pins on the
# cells within halo um of inst; returns their count.
proc rmr_eco_rip_around { inst halo max_pins } {
  set block [ord::get_db_block]
  set margin [expr { int($halo * [$block getDbUnitsPerMicron]) }]
  set box [$inst getBBox]
  set x1 [expr { [$box xMin] - $margin }]
  set y1 [expr { [$box yMin] - $margin }]
  set x2 [expr { [$box xMax] + $margin }]
  set y2 [expr { [$box yMax] + $margin }]
  set nets [dict create]
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if { [$obox xMax] < $x1 || [$obox xMin] > $x2 || [$obox yMax] < $y1 || [$obox yMin] > $y2 } {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}
           && [llength [$net getITerms]] < $max_pins } {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    rmr_eco_destroy_wire $net
  }
  return [dict size $nets]
}

proc rmr_eco_marker_count { report } {
  set stream [open $report]
  set text [read $stream]
  close $stream
  return [regexp -all {violation type:} $text]
}

# Routes until the router leaves no marker, or the attempts run out; the
# last report is copied to eco_route_drc.rpt. Markers left after the last
# attempt stay in that report, and sign-off's routing check fails on them.
proc rmr_eco_detailed_route { eco_dir } {
  set block [ord::get_db_block]
  set attempts [expr { [info exists ::env(RMR_ECO_ROUTE_ATTEMPTS)] ? $::env(RMR_ECO_ROUTE_ATTEMPTS) : 4 }]
  # The router's last iterations can take many minutes each on a few
  # markers that it does not clear: the second pass on slice run 22d stood at
  # 4 markers from its 33rd iteration on, with single iterations over 16
  # minutes past its 40th. RMR_ECO_ROUTE_END_ITER bounds each attempt.
  set end_iter [expr { [info exists ::env(RMR_ECO_ROUTE_END_ITER)] ? $::env(RMR_ECO_ROUTE_END_ITER) : 64 }]
  for { set attempt 1 } { $attempt <= $attempts } { incr attempt } {
    set report $eco_dir/eco_route_drc_$attempt.rpt
    file delete $report
    # The router's error carries only its code; the pin is read from the
    # session's log of this attempt.
    set log $eco_dir/eco_route_$attempt.log
    utl::teeFileBegin $log
    set failed [catch { detailed_route -output_drc $report -droute_end_iter $end_iter -verbose 1 } message]
    utl::teeFileEnd
    if { $failed } {
      if { ![regexp {DRT-1231} $message] } {
        error $message
      }
      set stream [open $log]
      set text [read $stream]
      close $stream
      if { ![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $text -> inst_name pin_name] } {
        utl::error FLW 972 "ECO: cannot read the pin of DRT-1231 from $log"
      }
      set inst [$block findInst $inst_name]
      if { $inst eq "NULL" } {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if { $inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL" } {
        utl::error FLW 973 "ECO: no net on $inst_name/$pin_name, named by the router: $message"
      }
      set net [[$inst findITerm $pin_name] getNet]
      # A large net, such as a branch of scan_en's buffer tree, keeps its
      # wires the first time: on slice run 28's ECO with the chain trim, the
      # route after net4435 (a scan enable branch) lost its wires sat at 587
      # markers for 20 iterations. The small nets of the cells around the pin
      # are routed again instead, which gives the pin room.
      set key "$inst_name/$pin_name"
      if { [llength [$net getITerms]] > 40 && ![info exists ::rmr_eco_access_tried($key)] } {
        set ::rmr_eco_access_tried($key) 1
        set count [rmr_eco_rip_around $inst 2.0 40]
        utl::warn FLW 1070 "ECO: route attempt $attempt stopped on $key without access; $count small nets within 2 um of it lose their wires, [$net getName] ([llength [$net getITerms]] pins) keeps its own"
        continue
      }
      rmr_eco_destroy_wire $net
      utl::warn FLW 974 "ECO: route attempt $attempt stopped on $inst_name/$pin_name without access; [$net getName] loses its wires"
      continue
    }
    if { ![file exists $report] } {
      utl::error FLW 975 "ECO: the router wrote no marker report $report"
    }
    file copy -force $report $eco_dir/eco_route_drc.rpt
    set count [rmr_eco_marker_count $report]
    utl::info FLW 976 "ECO: route attempt $attempt left $count markers"
    if { $count == 0 } {
      return
    }
    if { $attempt == $attempts } {
      break
    }
    foreach net [rmr_eco_marked_nets $report] {
      rmr_eco_destroy_wire $net
      utl::info FLW 977 "ECO: [$net getName] routed again after a marker"
    }
    rmr_eco_rip_halo $report
  }
  if { $failed } {
    utl::error FLW 979 "ECO: the last of $attempts route attempts stopped: $message"
  }
  utl::warn FLW 978 "ECO: markers left after $attempts route attempts (eco_route_drc.rpt)"
}

# One detailed route attempt of an ECO, in a session of its own
# (flow/eco_route.tcl, RMR_ECO_ROUTE_SESSIONS). After a detailed route in a
# session has stopped with DRT-1231, or has left markers, a second call in
# the same session starts from the router's own state of the first rather
# than from the database: on slice run 29's first ECO pass the second and
# third attempts ended on the same 302 markers, at the same places, that the
# interrupted first attempt had left after its first iteration, though the
# third had removed the wires of 13,827 nets round them; routed in a new
# session, the second pass cleared them (465 markers to 0). Returns done
# when the attempt leaves no marker or is the last, and again when a further
# session is to route; the database then holds this attempt's wires without
# those of the nets to be routed again.
proc rmr_eco_route_attempt { eco_dir attempt } {
  set block [ord::get_db_block]
  set attempts [expr { [info exists ::env(RMR_ECO_ROUTE_ATTEMPTS)] ? $::env(RMR_ECO_ROUTE_ATTEMPTS) : 4 }]
  set end_iter [expr { [info exists ::env(RMR_ECO_ROUTE_END_ITER)] ? $::env(RMR_ECO_ROUTE_END_ITER) : 64 }]
  set report $eco_dir/eco_route_drc_$attempt.rpt
  file delete $report
  set log $eco_dir/eco_route_$attempt.log
  utl::teeFileBegin $log
  set failed [catch { detailed_route -output_drc $report -droute_end_iter $end_iter -verbose 1 } message]
  utl::teeFileEnd
  if { $failed } {
    if { ![regexp {DRT-1231} $message] } {
      error $message
    }
    if { $attempt >= $attempts } {
      utl::error FLW 979 "ECO: the last of $attempts route attempts stopped: $message"
    }
    set stream [open $log]
    set text [read $stream]
    close $stream
    if { ![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $text -> inst_name pin_name] } {
      utl::error FLW 972 "ECO: cannot read the pin of DRT-1231 from $log"
    }
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if { $inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL" } {
      utl::error FLW 973 "ECO: no net on $inst_name/$pin_name, named by the router: $message"
    }
    set net [[$inst findITerm $pin_name] getNet]
    # pins already given room by an earlier session
    set tried_file $eco_dir/eco_access_tried.txt
    set tried {}
    if { [file exists $tried_file] } {
      set stream [open $tried_file]
      set tried [split [string trim [read $stream]] "\n"]
      close $stream
    }
    set key "$inst_name/$pin_name"
    if { [llength [$net getITerms]] > 40 && $key ni $tried } {
      set stream [open $tried_file a]
      puts $stream $key
      close $stream
      set count [rmr_eco_rip_around $inst 2.0 40]
      utl::warn FLW 1070 "ECO: route attempt $attempt stopped on $key without access; $count small nets within 2 um of it lose their wires, [$net getName] ([llength [$net getITerms]] pins) keeps its own"
    } else {
      rmr_eco_destroy_wire $net
      utl::warn FLW 974 "ECO: route attempt $attempt stopped on $key without access; [$net getName] loses its wires"
    }
    return again
  }
  if { ![file exists $report] } {
    utl::error FLW 975 "ECO: the router wrote no marker report $report"
  }
  file copy -force $report $eco_dir/eco_route_drc.rpt
  set count [rmr_eco_marker_count $report]
  utl::info FLW 976 "ECO: route attempt $attempt left $count markers"
  if { $count == 0 } {
    return done
  }
  if { $attempt >= $attempts } {
    utl::warn FLW 978 "ECO: markers left after $attempts route attempts (eco_route_drc.rpt)"
    return done
  }
  foreach net [rmr_eco_marked_nets $report] {
    rmr_eco_destroy_wire $net
    utl::info FLW 977 "ECO: [$net getName] routed again after a marker"
  }
  rmr_eco_rip_halo $report
  return again
}

# A copy of a SPEF file without the nets named in the dict 'skip' (names
# compared without backslashes). The nets that an ECO edits keep the global
# route's estimates, and every other net its extracted parasitics.
proc rmr_eco_spef_without { spef copy skip } {
  set in [open $spef]
  set out [open $copy w]
  set indices [dict create]
  set section header
  set skipping 0
  set dropped 0
  while { [gets $in line] >= 0 } {
    if { $section eq "header" && [string match {\*NAME_MAP*} $line] } {
      set section map
    } elseif { $section eq "map" && [string match {\*D_NET*} $line] } {
      set section nets
    } elseif { $section eq "map" && [string match {\*PORTS*} $line] } {
      set section ports
    } elseif { $section eq "ports" && [string match {\*D_NET*} $line] } {
      set section nets
    }
    if { $section eq "map" && [regexp {^(\*[0-9]+)\s+(\S+)$} $line -> index name] } {
      if { [dict exists $skip [string map {\\ {}} $name]] } {
        dict set indices $index 1
      }
    } elseif { $section eq "nets" } {
      if { [regexp {^\*D_NET\s+(\S+)} $line -> index] } {
        set skipping [dict exists $indices $index]
        if { $skipping } {
          incr dropped
        }
      }
      if { $skipping } {
        if { [string match {\*END*} $line] } {
          set skipping 0
        }
        continue
      }
    }
    puts $out $line
  }
  close $in
  close $out
  return $dropped
}
