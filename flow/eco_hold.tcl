# Hold step of the local ECO (flow/eco_local.tcl) on a routed level
# Every endpoint whose hold slack at a corner of CORNERS is under
# RMR_ECO_HOLD_MARGIN (ps) gets a delay buffer (RMR_ECO_HOLD_BUFFER) in front
# of its pin, placed on the pin, in rounds until each endpoint meets the
# margin, has RMR_ECO_HOLD_MOST buffers, or would lose its setup: a buffer
# that leaves the endpoint's setup slack under RMR_ECO_HOLD_SETUP_FLOOR (ps)
# at any corner is taken off again. A top-level port is left as it is and
# named. The new nets carry no parasitics until the level is extracted
# again, so the figures here are estimates; sign-off reads the routed result.
#
# Why: the flow's repair_timing -hold on a routed top estimates each changed
# net through the global router or from placement, and neither served on a
# routed database (flow/eco_local.tcl). At the top the endpoints are the
# table controller's registers behind the slices' read data and the slices'
# spine and table input pins, where the derated views (Embroidery-RMR top
# constraints) give hold about as flat timing does.

proc rmr_eco_hold_endpoints { margin } {
  set found [dict create]
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if { ![dict exists $found $name] || $slack < [dict get $found $name] } {
        dict set found $name $slack
      }
    }
  }
  return $found
}

proc rmr_eco_setup_slack { pin } {
  set worst 1e9
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay max -corner $corner -to $pin] {
      set slack [get_property $path slack]
      if { $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

# A buffer between the load's net and the load, on the load's pin.
proc rmr_eco_hold_insert { block master load } {
  set index 0
  while { [$block findInst rmr_hold_buf_$index] ne "NULL" } {
    incr index
  }
  set net [$load getNet]
  set buffer [odb::dbInst_create $block $master rmr_hold_buf_$index]
  set new_net [odb::dbNet_create $block rmr_hold_net_$index]
  lassign [$load getAvgXY] found x y
  if { !$found } {
    utl::error FLW 1080 "hold ECO: no place for [[$load getInst] getName]/[[$load getMTerm] getName]"
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # The spine's designed nets are dont_touch against the repairs
  # (flow/rmr_top/spine_tree.tcl); the buffer's own net takes that over.
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $load disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $load connect $new_net
  $net setDoNotTouch $held
  $new_net setDoNotTouch $held
  return [list $buffer $net $new_net]
}

proc rmr_eco_hold_remove { entry load } {
  lassign $entry buffer net new_net
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $new_net setDoNotTouch 0
  $load disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $new_net
  $load connect $net
  $net setDoNotTouch $held
}

# Returns the buffers added.
proc rmr_eco_hold { block } {
  set margin $::env(RMR_ECO_HOLD_MARGIN)
  set most $::env(RMR_ECO_HOLD_MOST)
  set floor $::env(RMR_ECO_HOLD_SETUP_FLOOR)
  set master [[ord::get_db] findMaster $::env(RMR_ECO_HOLD_BUFFER)]
  if { $master eq "NULL" } {
    utl::error FLW 1081 "hold ECO: no master $::env(RMR_ECO_HOLD_BUFFER)"
  }
  set count [dict create]
  set done [dict create]
  set added {}
  set start [rmr_eco_hold_endpoints $margin]
  utl::info FLW 1082 [format "hold ECO: %d endpoints under %.1f ps, worst %.1f ps" \
    [dict size $start] $margin [tcl::mathfunc::min 1e9 {*}[dict values $start]]]
  for { set round 1 } { $round <= $most } { incr round } {
    set endpoints [rmr_eco_hold_endpoints $margin]
    set round_entries {}
    dict for {name slack} $endpoints {
      if { [dict exists $done $name] } {
        continue
      }
      set pin [get_pins -quiet $name]
      if { [llength $pin] == 0 } {
        utl::warn FLW 1083 "hold ECO: $name is a port and is left as it is ($slack ps)"
        dict set done $name port
        continue
      }
      set load [sta::sta_to_db_pin $pin]
      set entry [rmr_eco_hold_insert $block $master $load]
      lappend round_entries [list $name $load $entry]
    }
    if { [llength $round_entries] == 0 } {
      break
    }
    set kept 0
    foreach item $round_entries {
      lassign $item name load entry
      set setup [rmr_eco_setup_slack [get_pins $name]]
      if { $setup < $floor } {
        rmr_eco_hold_remove $entry $load
        dict set done $name setup
        utl::warn FLW 1084 [format "hold ECO: a buffer at %s would leave %.1f ps of setup; left with %d" \
          $name $setup [expr { [dict exists $count $name] ? [dict get $count $name] : 0 }]]
        continue
      }
      dict incr count $name
      lappend added [lindex $entry 0]
      incr kept
      if { [dict get $count $name] >= $most } {
        dict set done $name most
      }
    }
    utl::info FLW 1085 "hold ECO: round $round, [llength $round_entries] endpoints, $kept buffers kept"
  }
  set left [rmr_eco_hold_endpoints $margin]
  set worst [expr { [dict size $left] ? [format "%.1f ps" [tcl::mathfunc::min {*}[dict values $left]]] : "none" }]
  utl::info FLW 1086 [format "hold ECO: %d buffers at %d endpoints; %d endpoints under %.1f ps left, worst %s" \
    [llength $added] [dict size $count] [dict size $left] $margin $worst]
  return $added
}
