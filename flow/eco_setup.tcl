# Setup step of the local ECO (flow/eco_local.tcl) on a routed level
# Every endpoint whose setup slack at a corner of CORNERS is under
# RMR_ECO_SETUP_MARGIN (ps) has the buffers and inverters of its worst path
# sized up where a stage takes over RMR_ECO_SETUP_STAGE (ps), one drive step
# a round, for RMR_ECO_SETUP_ROUNDS rounds. A stage whose sizing leaves the
# endpoint worse is sized back. The figures here use the routed extraction
# with the old pins, so sign-off reads the result.
#
# Why: on top run 19c the only setup miss at sign-off was a port path, the
# scan output of u_slice3 to scan_out[15], with 133 ps in one BUFx2 on a long
# wire, and the flow's resizer cannot run on a routed top (flow/eco_local.tcl).

proc rmr_eco_setup_endpoints { margin } {
  set found [dict create]
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay max -corner $corner -slack_max $margin \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if { ![dict exists $found $name] || $slack < [dict get $found $name] } {
        dict set found $name [list $slack $corner]
      }
    }
  }
  return $found
}

proc rmr_eco_setup_slack { endpoint corner } {
  set pins [get_pins -quiet $endpoint]
  if { [llength $pins] == 0 } {
    set pins [get_ports $endpoint]
  }
  set path [find_timing_paths -path_delay max -corner $corner -to $pins]
  return [get_property $path slack]
}

proc rmr_eco_setup_worst {} {
  set worst 1e9
  foreach corner $::env(CORNERS) {
    set path [find_timing_paths -path_delay max -corner $corner]
    if { [llength $path] > 0 } {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
  }
  return $worst
}

# The next stronger cell of the same function and threshold, or {}.
proc rmr_eco_setup_stronger { master } {
  if { ![regexp {^(BUF|INV)x([0-9]+)(f?)_ASAP7_75t_(\w+)$} [$master getName] -> function drive suffix vt] } {
    return {}
  }
  set best {}
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if { ![regexp {^(BUF|INV)x([0-9]+)(f?)_ASAP7_75t_(\w+)$} [$candidate getName] -> cfunction cdrive csuffix cvt] } {
        continue
      }
      if { $cfunction ne $function || $cvt ne $vt || $cdrive <= $drive } {
        continue
      }
      set cells [get_lib_cells -quiet */[$candidate getName]]
      if { [llength $cells] == 0 || [get_property [lindex $cells 0] dont_use] } {
        continue
      }
      if { $best eq {} || $cdrive < $best_drive } {
        set best $candidate
        set best_drive $cdrive
      }
    }
  }
  return $best
}

# Buffers and inverters on the endpoint's worst path whose stage is slow.
proc rmr_eco_setup_stages { endpoint corner stage_limit } {
  set pins [get_pins -quiet $endpoint]
  if { [llength $pins] == 0 } {
    set pins [get_ports $endpoint]
  }
  set path [find_timing_paths -path_delay max -corner $corner -to $pins]
  set stages {}
  set previous_arrival {}
  set previous_pin {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { $previous_pin ne {} && [get_property $pin direction] eq "output" \
           && [get_property $previous_pin direction] eq "input" } {
      set delay [expr { $arrival - $previous_arrival }]
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if { $delay > $stage_limit && [regexp {^(BUF|INV)x} [[$inst getMaster] getName]] } {
        lappend stages $inst
      }
    }
    set previous_pin $pin
    set previous_arrival $arrival
  }
  return $stages
}

# Returns the instances sized.
proc rmr_eco_setup { block } {
  set margin $::env(RMR_ECO_SETUP_MARGIN)
  set stage_limit $::env(RMR_ECO_SETUP_STAGE)
  set rounds $::env(RMR_ECO_SETUP_ROUNDS)
  set sized [dict create]
  set start [rmr_eco_setup_endpoints $margin]
  utl::info FLW 1090 [format "setup ECO: %d endpoints under %.1f ps" [dict size $start] $margin]
  for { set round 1 } { $round <= $rounds } { incr round } {
    set changed 0
    set this_round [dict create]
    dict for {endpoint entry} [rmr_eco_setup_endpoints $margin] {
      lassign $entry slack corner
      foreach inst [rmr_eco_setup_stages $endpoint $corner $stage_limit] {
        if { [dict exists $this_round [$inst getName]] } {
          continue
        }
        set master [$inst getMaster]
        set stronger [rmr_eco_setup_stronger $master]
        if { $stronger eq {} } {
          continue
        }
        # A stronger cell loads the stage before it, so the level's worst
        # slack at each corner may not fall.
        set worst_before [rmr_eco_setup_worst]
        $inst swapMaster $stronger
        set after [rmr_eco_setup_slack $endpoint $corner]
        if { $after <= $slack || [rmr_eco_setup_worst] < min($worst_before, $margin) - 0.05 } {
          $inst swapMaster $master
          continue
        }
        dict set this_round [$inst getName] 1
        utl::info FLW 1091 [format "setup ECO: %s %s -> %s, %s %.1f -> %.1f ps" \
          [$inst getName] [$master getName] [$stronger getName] $endpoint $slack $after]
        set slack $after
        dict set sized [$inst getName] $inst
        incr changed
      }
    }
    if { $changed == 0 } {
      break
    }
  }
  set left [rmr_eco_setup_endpoints $margin]
  utl::info FLW 1092 [format "setup ECO: %d cells sized; %d endpoints under %.1f ps left" \
    [dict size $sized] [dict size $left] $margin]
  return [dict values $sized]
}
