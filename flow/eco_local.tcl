# Local ECO on a routed level: the drivers of nets over the slew or
# capacitance limit on the level's own extraction are made stronger, or,
# where the driver is a macro pin, get a buffer beside it; with
# RMR_ECO_SETUP_MARGIN set, the worst paths of endpoints under that setup
# slack get stronger buffers (flow/eco_setup.tcl), and with
# RMR_ECO_HOLD_MARGIN set, endpoints under that hold slack then get delay
# buffers (flow/eco_hold.tcl)
# Run through the flow's environment (make run). RMR_ODB is the routed
# database, RMR_ECO_RESULTS the eco variant's results folder, where it
# leaves the placed result (eco_placed.odb and eco_placed.def). Only the
# nets of the changed cells are then routed again, every other wire held
# (flow/eco_held_route.tcl, make top-eco).
#
# flow/eco.tcl removes every wire and routes the level again from its global
# routes; on the top that takes a fresh global route and over an hour of
# detailed routing, and its repair_design did not get through its first
# iteration on top run 15: on a routed database the resizer estimates a
# changed net from the global router, which maze-routed every net it
# touched (over 40 minutes), and placement estimates on a routed database
# stop it (EST-0104). Top run 16 ended with 11 slew pins at SS on six nets
# and one setup endpoint behind one of them, which this pass repairs
# without the resizer, on the routed database's own extraction.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RMR_ODB)
set eco_dir $::env(RMR_ECO_RESULTS)
file mkdir $eco_dir
set block [ord::get_db_block]

set ::env(RMR_MODE) flow
set ::clock_tree_built 1
read_sdc $::env(RMR_SDC)
set_propagated_clock [all_clocks]

# The routed level's own extraction (RMR_SPEF, the final report's SPEF),
# then the report of pins over the slew and capacitance limits. The level
# is not extracted again here: extraction rewrites every wire in the
# database and drops the router's patches, and the ECO's database then
# carried 9,647 M2 minimum-area markers into sign-off (top run 16, first
# held route).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RMR_SPEF)
}
report_worst_slack -max
report_worst_slack -min
utl::teeFileBegin $eco_dir/eco_start.violators
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd

# nets with a pin over a limit, read from the report
set nets [dict create]
set stream [open $eco_dir/eco_start.violators]
foreach line [split [read $stream] "\n"] {
  if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 0 } {
    set pin [get_ports -quiet $name]
  }
  if { [llength $pin] == 0 } {
    utl::error FLW 1013 "local ECO: the violator report names $name, which timing does not find"
  }
  set net [get_nets -quiet -of_objects $pin]
  if { [llength $net] == 0 } {
    utl::error FLW 1014 "local ECO: no net on $name"
  }
  dict lappend nets [get_full_name $net] $pin
}
close $stream
utl::info FLW 1015 "local ECO: [dict size $nets] nets with a pin over the slew or capacitance limit"

remove_fillers
# Where the ECO routes in this session (RMR_ECO_KEEP_ROUTE), the global
# router starts before the edits, so that it reroutes only the changed nets.
set keep_route [expr { [info exists ::env(RMR_ECO_KEEP_ROUTE)] && $::env(RMR_ECO_KEEP_ROUTE) }]
if { $keep_route } {
  source $::env(FLOW_DIR)/eco_droute.tcl
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}
set changed {}
set db [ord::get_db]
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if { $net eq "NULL" } {
    set net [$block findNet [string map {/ \\/ [ \\[ ] \\]} $name]]
  }
  if { $net eq "NULL" } {
    utl::error FLW 1016 "local ECO: no database net $name"
  }
  if { [$net getSigType] eq "CLOCK" } {
    # A clock net's driver keeps its size, since the tree is balanced. The
    # pins over the limit take a repeater of the driver's cell, placed
    # halfway from the driver to them: on top run 20 a BUFx24 drove three
    # far leaf buffers of the spine's data clock through 90 um of wire.
    set clock_driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set clock_driver $iterm
      }
    }
    if { $clock_driver eq {} || ![regexp {^BUF} [[[$clock_driver getInst] getMaster] getName]] } {
      utl::warn FLW 1017 "local ECO: $name is a clock net without a buffer driving it, left as it is"
      continue
    }
    set far {}
    foreach pin [lsort -unique [dict get $nets $name]] {
      if { [catch { sta::sta_to_db_pin $pin } iterm] } {
        continue
      }
      if { $iterm ne "NULL" && $iterm ne $clock_driver && [$iterm getNet] eq $net } {
        lappend far $iterm
      }
    }
    if { [llength $far] == 0 } {
      utl::warn FLW 1026 "local ECO: $name is a clock net whose driver is over the limit, left as it is"
      continue
    }
    set x 0
    set y 0
    foreach iterm $far {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr { $x + $pin_x }]
      set y [expr { $y + $pin_y }]
    }
    lassign [$clock_driver getAvgXY] found driver_x driver_y
    set x [expr { round(($driver_x + $x / [llength $far]) / 2.0) }]
    set y [expr { round(($driver_y + $y / [llength $far]) / 2.0) }]
    set index 0
    while { [$block findInst eco_clock_buf_$index] ne "NULL" } {
      incr index
    }
    set repeater [odb::dbInst_create $block [[$clock_driver getInst] getMaster] eco_clock_buf_$index]
    set new_net [odb::dbNet_create $block eco_clock_net_$index]
    $new_net setSigType CLOCK
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $new_net
    lappend changed $repeater
    utl::info FLW 1027 "local ECO: [$repeater getName] halfway to [llength $far] pins of clock net $name"
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq {} } {
    utl::warn FLW 1018 "local ECO: $name has no cell driver (a port drives it); left as it is"
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    # a stronger cell of the same function and threshold
    if { ![regexp {^([A-Za-z0-9]+?)x([0-9]+)(f?)_ASAP7_75t_(\w+)$} [$master getName] -> function drive suffix vt] } {
      utl::error FLW 1019 "local ECO: cannot read the drive of [$master getName]"
    }
    set want [expr { $function in {BUF INV} ? 3 * $drive : $drive + 1 }]
    set best {}
    set best_drive 0
    foreach lib [$db getLibs] {
      foreach candidate [$lib getMasters] {
        if { ![regexp {^([A-Za-z0-9]+?)x([0-9]+)(f?)_ASAP7_75t_(\w+)$} [$candidate getName] -> cfunction cdrive csuffix cvt] } {
          continue
        }
        if { $cfunction ne $function || $cvt ne $vt || $cdrive <= $drive } {
          continue
        }
        if { [llength [get_lib_cells -quiet */[$candidate getName]]] == 0 || [get_property [lindex [get_lib_cells */[$candidate getName]] 0] dont_use] } {
          continue
        }
        # the smallest drive that reaches the wanted one, else the largest
        if { $best eq {} || ($best_drive < $want && $cdrive > $best_drive) || ($cdrive >= $want && $cdrive < $best_drive) } {
          set best $candidate
          set best_drive $cdrive
        }
      }
    }
    if { $best eq {} } {
      utl::warn FLW 1020 "local ECO: [$inst getName] ([$master getName]) has no stronger cell; $name left as it is"
      continue
    }
    $inst swapMaster $best
    lappend changed $inst
    utl::info FLW 1021 "local ECO: [$inst getName] [$master getName] -> [$best getName] for $name"
  } else {
    # a buffer beside the macro's output pin takes every load
    set buffer_master [$db findMaster BUFx6f_ASAP7_75t_L]
    set index 0
    while { [$block findInst eco_local_buf_$index] ne "NULL" } {
      incr index
    }
    set buffer [odb::dbInst_create $block $buffer_master eco_local_buf_$index]
    set new_net [odb::dbNet_create $block eco_local_net_$index]
    set box [$driver getBBox]
    $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
    $buffer setPlacementStatus PLACED
    foreach iterm [$net getITerms] {
      if { $iterm ne $driver } {
        $iterm disconnect
        $iterm connect $new_net
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    lappend changed $buffer
    utl::info FLW 1022 "local ECO: [$buffer getName] beside [$inst getName]/[[$driver getMTerm] getName] for $name"
  }
}
# setup (flow/eco_setup.tcl): stronger buffers and inverters on the worst
# paths of the endpoints under the margin
if { [info exists ::env(RMR_ECO_SETUP_MARGIN)] && $::env(RMR_ECO_SETUP_MARGIN) ne "" } {
  source $::env(FLOW_DIR)/eco_setup.tcl
  foreach inst [rmr_eco_setup $block] {
    if { [lsearch -exact $changed $inst] < 0 } {
      lappend changed $inst
    }
  }
}
# hold (flow/eco_hold.tcl): delay buffers in front of the endpoints under
# the margin, once the drivers above are changed
if { [info exists ::env(RMR_ECO_HOLD_MARGIN)] && $::env(RMR_ECO_HOLD_MARGIN) ne "" } {
  source $::env(FLOW_DIR)/eco_hold.tcl
  foreach buffer [rmr_eco_hold $block] {
    lappend changed $buffer
  }
}
if { [llength $changed] == 0 } {
  utl::error FLW 1023 "local ECO: no cell changed"
}
global_connect

# Only the changed cells may move.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The placed result goes to the held route (flow/eco_held_route.tcl), which
# routes only the changed cells' nets with every other wire held. Routing
# the whole top afresh (top run 16) undid the closure that the flow's own
# route had reached (hold -113.1 ps, port skew 122.7 ps), and a detailed
# route of only the changed nets with the other wires left routable counted
# 432,581 markers in its first pass.
utl::info FLW 1024 "local ECO: [llength $changed] cells changed"
if { $keep_route } {
  # Every other wire stays as routed, and the detailed router routes the
  # changed nets among them, checking every rule against every wire, which
  # the held route does not do against its special wiring.
  set routed_nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set routed_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $routed_nets {
    rmr_eco_destroy_wire $net
  }
  utl::info FLW 1025 "local ECO: [dict size $routed_nets] nets of the changed cells routed again"
  global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion.rpt
  rmr_eco_detailed_route $eco_dir
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $eco_dir/6_1_fill.odb
  write_sdc $eco_dir/6_1_fill.sdc
} else {
  write_db $eco_dir/eco_placed.odb
  write_def $eco_dir/eco_placed.def
  write_sdc $eco_dir/6_1_fill.sdc
}
