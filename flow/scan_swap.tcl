# Replace every plain flop by its scan twin, before placement
# ASAP7's SDFH has the pins of DFFHQN plus SI and SE, with QN equal to the
# inverse of D (SE low) or of SI (SE high), so the swap keeps the logic.
# Synchronizer stages keep their plain flops, as the scan plan excludes them.
# A first stage is the stage1 register of an rmr_sync
# instance (u_*sync). Synthesis names the second stage after the net it
# drives, so it is found as the flop fed by a first stage, directly or
# through up to four inverters or buffers.

proc rmr_driver { net } {
  if { $net == "NULL" } {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc rmr_synchronizer_stages { block } {
  set stages {}
  foreach inst [$block getInsts] {
    if { [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] \
           && [regexp {sync/stage1\$} [$inst getName]] } {
      dict set stages [$inst getName] 1
    }
  }
  foreach inst [$block getInsts] {
    if { ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
      continue
    }
    set driver [rmr_driver [[$inst findITerm D] getNet]]
    for { set depth 0 } { $depth < 4 } { incr depth } {
      if { $driver == "NULL" || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]] } {
        break
      }
      set driver [rmr_driver [[$driver findITerm A] getNet]]
    }
    if { $driver != "NULL" && [dict exists $stages [$driver getName]] } {
      dict set stages [$inst getName] 1
    }
  }
  return $stages
}

proc rmr_scan_swap { enable_port } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_term [$block findBTerm $enable_port]
  if { $enable_term == "NULL" } {
    utl::error FLW 901 "scan swap: no port $enable_port"
  }
  set enable_net [$enable_term getNet]

  set stages [rmr_synchronizer_stages $block]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt] } {
      continue
    }
    set name [$inst getName]
    if { [dict exists $stages $name] } {
      incr kept
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if { $scan_master == "NULL" } {
      utl::error FLW 902 "scan swap: no SDFHx${size}_ASAP7_75t_$vt"
    }

    # connections of the old flop
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" } {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set placement [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    # Until the chains are stitched, each flop shifts its own output back in.
    if { [dict exists $nets QN] } {
      [$scan_inst findITerm SI] connect [dict get $nets QN]
    } else {
      [$scan_inst findITerm SI] connect [dict get $nets D]
    }
    if { $placement != "NONE" && $placement != "UNPLACED" } {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $placement
    }
    incr swapped
  }
  utl::info FLW 903 "scan swap: $swapped flops swapped, $kept synchronizer stages kept"
  return $swapped
}
