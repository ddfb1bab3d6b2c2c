# Slice clock tree, after the tree is built

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc rmr_is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# a clock pin of a register or an SRAM, not of a buffer or a clock gate
proc rmr_is_sink { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [rmr_is_buffer $inst] || [string match ICG* [$master getName]] } {
    return 0
  }
  return [expr { [$master isBlock] || [[$iterm getMTerm] getName] == "CLK" }]
}

proc rmr_has_sinks { net } {
  foreach iterm [$net getITerms] {
    if { [rmr_is_sink $iterm] } {
      return 1
    }
  }
  return 0
}

proc rmr_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the ungated leaf buffers below a root net, each with the net that feeds it
proc rmr_leaf_buffers { root } {
  set leaves {}
  set nets [list $root]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || ![rmr_is_buffer $inst] } {
        continue
      }
      set out [rmr_output_net $inst]
      if { $out == "NULL" } {
        continue
      }
      if { [rmr_has_sinks $out] } {
        lappend leaves [list $inst $net]
      } else {
        lappend nets $out
      }
    }
  }
  return $leaves
}

# the nets of the tree that drive no sink, through clock gates too
proc rmr_trunk_nets { root } {
  set trunk {}
  set nets [list $root]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { ![rmr_has_sinks $net] } {
      lappend trunk $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || [rmr_is_sink $iterm] } {
        continue
      }
      set out [rmr_output_net $inst]
      if { $out != "NULL" } {
        lappend nets $out
      }
    }
  }
  return $trunk
}

proc rmr_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# mean clock arrival, in ps, at the registers that launch into or capture
# from an SRAM
proc rmr_partner_arrival { name } {
  set clocks {}
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if { [get_property $pin is_register_clock] } {
      lappend clocks $pin
    }
  }
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set inst [get_cells -of_objects $pin]
    lappend clocks {*}[get_pins -of_objects $inst -filter "is_register_clock == 1"]
  }
  set sum 0.0
  set count 0
  foreach pin [lsort -unique $clocks] {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 941 "$name has no register on its paths"
  }
  return [expr { $sum / $count }]
}

# clock buffers across a macro from their loads
# The tree builder places its buffers on the tree's geometric branch points
# and legalization moves those that fall on an SRAM to its nearest edge. On
# slice run 28 four of the register tree's fourth-level buffers stood just
# east of the header store column (x 66.4 to 69.1 um) while all 5 to 7 of
# their leaf buffers stood west of it (x 5 to 25 um), so every one of those
# leaf nets ran round an end of the column, and the skid's gated trees had the
# same split the other way. Each clock buffer whose loads cannot be reached
# by either L-shaped path without crossing an SRAM moves to those loads'
# centroid, so that its input net crosses once where its output nets crossed
# many times; where only some of its loads lie beyond an SRAM, two or more,
# a copy of it fed from the same net drives those. Three passes let a moved
# buffer's parent follow it.
set ::rmr_macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::rmr_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc rmr_segment_blocked { x1 y1 x2 y2 } {
  foreach box $::rmr_macro_boxes {
    lassign $box bx1 by1 bx2 by2
    if { $y1 == $y2 } {
      if { $y1 > $by1 && $y1 < $by2 && max($x1, $x2) > $bx1 && min($x1, $x2) < $bx2 } {
        return 1
      }
    } elseif { $x1 > $bx1 && $x1 < $bx2 && max($y1, $y2) > $by1 && min($y1, $y2) < $by2 } {
      return 1
    }
  }
  return 0
}
proc rmr_path_blocked { x1 y1 x2 y2 } {
  set first [expr { [rmr_segment_blocked $x1 $y1 $x2 $y1] || [rmr_segment_blocked $x2 $y1 $x2 $y2] }]
  set second [expr { [rmr_segment_blocked $x1 $y1 $x1 $y2] || [rmr_segment_blocked $x1 $y2 $x2 $y2] }]
  return [expr { $first && $second }]
}
proc rmr_inside_macro { x y } {
  foreach box $::rmr_macro_boxes {
    lassign $box bx1 by1 bx2 by2
    if { $x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2 } {
      return 1
    }
  }
  return 0
}
proc rmr_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set far_index 0
set far_moved 0
set far_copied 0
for { set pass 1 } { $pass <= 3 } { incr pass } {
  set changes 0
  foreach inst [$block getInsts] {
    if { ![rmr_is_buffer $inst] } {
      continue
    }
    set out [rmr_output_net $inst]
    if { $out == "NULL" || [$out getSigType] ne "CLOCK" } {
      continue
    }
    lassign [rmr_center $inst] x y
    set near {}
    set far {}
    foreach iterm [$out getITerms] {
      if { [$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock] } {
        continue
      }
      lassign [rmr_center [$iterm getInst]] lx ly
      if { [rmr_path_blocked $x $y $lx $ly] } {
        lappend far $iterm
      } else {
        lappend near $iterm
      }
    }
    if { [llength $far] == 0 || ([llength $near] > 0 && [llength $far] < 2) } {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      lassign [rmr_center [$iterm getInst]] lx ly
      incr sum_x $lx
      incr sum_y $ly
    }
    set cx [expr { $sum_x / [llength $far] }]
    set cy [expr { $sum_y / [llength $far] }]
    if { [rmr_inside_macro $cx $cy] } {
      continue
    }
    if { [llength $near] == 0 } {
      $inst setLocation $cx $cy
      utl::info FLW 1066 [format "%s moved to its %d loads beyond an SRAM, at (%.1f, %.1f) um" \
        [$inst getName] [llength $far] [expr { $cx / 1000.0 }] [expr { $cy / 1000.0 }]]
      incr far_moved
    } else {
      while { [$block findInst "rmr_clkbuf_far_$far_index"] != "NULL" } {
        incr far_index
      }
      set copy [odb::dbInst_create $block [$inst getMaster] "rmr_clkbuf_far_$far_index"]
      $copy setLocation $cx $cy
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block "rmr_clknet_far_$far_index"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $copy_net
      }
      utl::info FLW 1067 [format "%s: %d of its %d loads beyond an SRAM take a copy of it, at (%.1f, %.1f) um" \
        [$inst getName] [llength $far] [expr { [llength $far] + [llength $near] }] [expr { $cx / 1000.0 }] [expr { $cy / 1000.0 }]]
      incr far_copied
    }
    incr changes
  }
  if { $changes == 0 } {
    break
  }
}
detailed_placement
utl::info FLW 1068 "clock buffers beyond an SRAM: $far_moved moved, $far_copied copied"

# clock gates across the column
# The tree builder clusters clock gates with the sinks nearest in a straight
# line, and so fed the skid's fourth entry and the merge's line gate from a
# leaf buffer 75 um east of them, beyond the header store column (slice run
# 14). Routed around the column, that clock came about 140 ps later on the
# global route than placement parasitics had read it. A gate whose clock
# driver stands more than 25 um away takes the clock net of the nearest gate
# that is fed from close by.
set gate_reach [expr { 25.0 * [$block getDbUnitsPerMicron] }]
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
proc rmr_feed_distance { gate } {
  set driver [rmr_driver [[$gate findITerm CLK] getNet]]
  if { $driver == "NULL" } {
    return 1e18
  }
  lassign [$gate getLocation] gate_x gate_y
  lassign [$driver getLocation] driver_x driver_y
  return [expr { abs($gate_x - $driver_x) + abs($gate_y - $driver_y) }]
}
foreach gate $gates {
  if { [rmr_feed_distance $gate] <= $gate_reach } {
    continue
  }
  lassign [$gate getLocation] gate_x gate_y
  set nearest NULL
  set nearest_distance 1e18
  foreach other $gates {
    if { $other == $gate || [rmr_feed_distance $other] > $gate_reach } {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr { abs($gate_x - $other_x) + abs($gate_y - $other_y) }]
    if { $distance < $nearest_distance } {
      set nearest_distance $distance
      set nearest $other
    }
  }
  if { $nearest == "NULL" } {
    utl::warn FLW 945 "[$gate getName]: no clock gate fed from close by"
    continue
  }
  set pin [$gate findITerm CLK]
  set old_net [$pin getNet]
  $pin disconnect
  $pin connect [[$nearest findITerm CLK] getNet]
  utl::info FLW 946 "[$gate getName] clocked from [[$pin getNet] getName], beside [$nearest getName], in place of [$old_net getName]"
}

# SRAM clock pins
# Each SRAM is a sink of the register tree at the leaf level: a buffer of the
# leaf buffers' type beside its clock pin, fed from the net that feeds the
# leaf buffer nearest to that pin. Where the SRAM then arrives later than
# its lead allows, its buffer moves up the tree one level at a time, and the
# level nearest the lead is kept.
# The SRAMs are clocked ahead of the registers that launch into or capture
# from them (their lead), at the slow corner. The lead keeps the read data
# ahead, and it takes most of the SRAMs' 50 ps input hold off the hold buffers;
# the SRAM's own input paths lose it.
# - 45 ps for every SRAM. The override table had 150 ps and the header store
#   90 ps while their read data ran through the merge into the skid. That
#   data now ends at the merge register and the in-flight line, and on slice
#   run 21 the header store's clock came about 205 ps ahead of the line's at
#   FF on the global routes (hold -23.0 ps at FF before repair, against the
#   SRAM's 196 ps clock to output), because the SRAM's clock runs through
#   buffers and the line's through long leaf wires.
# RMR_SRAM_CLOCK_LEAD (ps) sets every SRAM's lead instead.
set ::sram_leads [dict create]
proc rmr_sram_lead { name } {
  if { [info exists ::env(RMR_SRAM_CLOCK_LEAD)] } {
    return $::env(RMR_SRAM_CLOCK_LEAD)
  }
  if { [dict exists $::sram_leads $name] } {
    return [dict get $::sram_leads $name]
  }
  return 45
}
set sram_tolerance 15
set sram_buffers {}
foreach entry $::rmr_sram_clocks {
  lassign $entry inst root_name
  set root [$block findNet $root_name]
  set leaves [rmr_leaf_buffers $root]
  if { [llength $leaves] == 0 } {
    utl::error FLW 942 "no ungated leaf buffer below $root_name for [$inst getName]"
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest {}
  set nearest_distance 1e18
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $distance < $nearest_distance } {
      set nearest_distance $distance
      set nearest $leaf
    }
  }
  lassign $nearest leaf feed

  regsub -all {[^A-Za-z0-9_]} [$inst getName] {_} clean_name
  set buffer [odb::dbInst_create $block [$leaf getMaster] "sram_clkbuf_$clean_name"]
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block "sram_clk_$clean_name"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  lappend sram_buffers [list $inst $buffer $root]
}
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(RMR_SDC)
# Parasitics for the steps below
# The tree builder and the placement estimate draw each clock net as a
# Steiner tree through the SRAMs, which block M2 to M4 (M5 runs north-south
# only), so a net whose driver and load stand on either side of the header
# store column is routed round one end of it. On slice run 28 the net into
# the skid's and in-flight line's gate leaf (clkbuf_leaf_7_clk, fed from
# east of the column) read 186.7 ps at the leaf's input on placement
# parasitics and 247.3 ps routed (input slew 47.9 against 107.7 ps), so the
# delay chains sized on the estimate left those four gates' registers 35 to
# 46 ps after the ungated mean at sign-off (port skew 66.2 ps), where the
# estimate had them within 5 ps. With RMR_CTS_GLOBAL_ROUTE set (the slice's
# configuration), the steps from here on time the tree on global-route
# parasitics: the design is routed globally once, and each edit is routed
# again incrementally.
set ::rmr_cts_grt [expr { [info exists ::env(RMR_CTS_GLOBAL_ROUTE)] && $::env(RMR_CTS_GLOBAL_ROUTE) }]
proc rmr_clock_parasitics_start { } {
  if { !$::rmr_cts_grt } {
    estimate_parasitics -placement
    return
  }
  # the platform's settings (its fastroute.tcl), from names that the tree
  # step keeps
  set_global_routing_layer_adjustment $::env(RMR_SIGNAL_LAYERS) 0.25
  set_routing_layers -clock $::env(RMR_CLOCK_LAYERS) -signal $::env(RMR_SIGNAL_LAYERS)
  global_route -allow_congestion -congestion_iterations 30
  estimate_parasitics -global_routing
  global_route -start_incremental
}
# after edits: the changed nets routed again and every net estimated
proc rmr_clock_parasitics { } {
  if { !$::rmr_cts_grt } {
    estimate_parasitics -placement
    return
  }
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
}
# The repair after the tree runs on placement parasitics, as the flow's own
# tree step does; the global-route stage repairs again on its routes. On
# global-route parasitics (slice run 30) the hold repair after the tree had
# not converged after 35 minutes (1,070 iterations, TNS from -11.0 to -6.8
# ns, its worst endpoint unchanged), where on placement parasitics it took
# 37 seconds (slice run 29). Before it, repair_timing stopped with EST-0104
# (inconsistent parasitics state) on the edits of the steps above until a
# placement estimate had followed them.
proc rmr_clock_parasitics_end { } {
  if { $::rmr_cts_grt } {
    global_route -end_incremental -allow_congestion
  }
  estimate_parasitics -placement
}
rmr_clock_parasitics_start
foreach entry $sram_buffers {
  lassign $entry inst buffer root
  set name [$inst getName]
  set sram_lead [rmr_sram_lead $name]
  set target [expr { [rmr_partner_arrival $name] - $sram_lead }]
  set input [$buffer findITerm A]
  set best_feed [$input getNet]
  set best_arrival [get_property [get_pins $name/clk] arrival_max_rise]
  set feed $best_feed
  set arrival $best_arrival
  while { $arrival > $target + $sram_tolerance && $feed != $root } {
    set above [rmr_driver $feed]
    if { $above == "NULL" || ![rmr_is_buffer $above] } {
      break
    }
    set feed [[$above findITerm A] getNet]
    $input disconnect
    $input connect $feed
    rmr_clock_parasitics
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    if { abs($arrival - $target) < abs($best_arrival - $target) } {
      set best_feed $feed
      set best_arrival $arrival
    }
  }
  if { [$input getNet] != $best_feed } {
    $input disconnect
    $input connect $best_feed
    rmr_clock_parasitics
  }
  utl::info FLW 943 [format "%s clock %.1f ps, its registers %.1f ps, lead %.1f ps, from %s" \
    $name $best_arrival [expr { $target + $sram_lead }] [expr { $target + $sram_lead - $best_arrival }] [$best_feed getName]]
}

# Clock gates against the register tree
# The tree builder takes the clock gates for sinks of its macro tree and
# balances the register tree against their clock pins, not against the
# registers below them, so each gated branch arrives early by its own depth.
# On slice run 27 at the slow corner on placement parasitics the skid's
# gated entries arrived at 395 to 399 ps (means), the ungated registers at
# about 455 ps and the skid's ungated head entry at 478 ps, and hold repair
# after the tree took 3,719 buffers on 1,080 endpoints, headed by the shift
# from the first gated entry into the head entry (-62 ps at FF). Each gate
# whose registers' mean arrives more than RMR_GATE_ALIGN_TOLERANCE ps (10)
# before the mean of the ungated registers gets a chain of delay buffers in
# front of its clock pin, as many as bring the two means closest, each of
# about 20 ps at SS, placed at the gate. The chains are named like the top's
# delay buffers, which flow/eco.tcl never skips.
proc rmr_gated_sinks { gate } {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [rmr_is_buffer $inst] } {
        set out [rmr_output_net $inst]
        if { $out != "NULL" } {
          lappend nets $out
        }
      } elseif { [rmr_is_sink $iterm] && ![[$inst getMaster] isBlock] } {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}
proc rmr_mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property [get_pins $pin] arrival_max_rise] }]
  }
  return [expr { $sum / max([llength $pins], 1) }]
}
set gate_tolerance [expr { [info exists ::env(RMR_GATE_ALIGN_TOLERANCE)] ? $::env(RMR_GATE_ALIGN_TOLERANCE) : 10.0 }]
set gate_delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set gated [dict create]
set gate_sinks [dict create]
foreach gate $gates {
  set pins [rmr_gated_sinks $gate]
  dict set gate_sinks [$gate getName] $pins
  foreach pin $pins {
    dict set gated $pin 1
  }
}
set ungated {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if { ![dict exists $gated $name] && ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
    lappend ungated $name
  }
}
if { [llength $ungated] == 0 } {
  utl::error FLW 1053 "clock gates: no ungated register found"
}
set ungated_mean [rmr_mean_arrival $ungated]
# A chain of round(early / 20 ps) buffers goes in first; the delay that it
# gives then sets the length of each chain.
proc rmr_gate_chain_set { gate feed buffers count } {
  set block [ord::get_db_block]
  set pin [$gate findITerm CLK]
  $pin disconnect
  while { [llength $buffers] > $count } {
    lassign [lindex $buffers end] last last_net
    odb::dbInst_destroy $last
    odb::dbNet_destroy $last_net
    set buffers [lrange $buffers 0 end-1]
  }
  set net [expr { [llength $buffers] > 0 ? [lindex $buffers end 1] : $feed }]
  lassign [$gate getLocation] gate_x gate_y
  while { [llength $buffers] < $count } {
    set index [incr ::rmr_gate_delay_index]
    set buffer [odb::dbInst_create $block $::rmr_gate_delay_master "rmr_clk_delay_gate_$index"]
    $buffer setLocation $gate_x $gate_y
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block "rmr_clk_delay_gate_net_$index"]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    lappend buffers [list $buffer $next]
    set net $next
  }
  $pin connect $net
  return $buffers
}
set ::rmr_gate_delay_index 0
set ::rmr_gate_delay_master $gate_delay_master
set chains [dict create]
foreach gate $gates {
  set pins [dict get $gate_sinks [$gate getName]]
  if { [llength $pins] == 0 } {
    continue
  }
  set before [rmr_mean_arrival $pins]
  set early [expr { $ungated_mean - $before }]
  if { $early <= $gate_tolerance } {
    continue
  }
  set feed [[$gate findITerm CLK] getNet]
  set count [expr { max(1, int(round($early / 20.0))) }]
  set buffers [rmr_gate_chain_set $gate $feed {} $count]
  dict set chains [$gate getName] [list $gate $feed $buffers $early $before]
}
detailed_placement
rmr_clock_parasitics
set ungated_mean [rmr_mean_arrival $ungated]
dict for {name chain} $chains {
  lassign $chain gate feed buffers early before
  set pins [dict get $gate_sinks $name]
  set per_buffer [expr { ([rmr_mean_arrival $pins] - $before) / [llength $buffers] }]
  if { $per_buffer <= 1.0 } {
    utl::error FLW 1054 [format "clock gates: the delay buffers before %s gave %.1f ps each" $name $per_buffer]
  }
  set count [expr { max(0, int(round(($ungated_mean - $before) / $per_buffer))) }]
  set buffers [rmr_gate_chain_set $gate $feed $buffers $count]
  dict set chains $name [list $gate $feed $buffers $early $before]
}
detailed_placement
rmr_clock_parasitics
set ungated_mean [rmr_mean_arrival $ungated]
dict for {name chain} $chains {
  lassign $chain gate feed buffers early before
  set pins [dict get $gate_sinks $name]
  utl::info FLW 1055 [format "%s: %d registers %.1f ps before the ungated mean, %d delay buffers, now %.1f ps" \
    $name [llength $pins] $early [llength $buffers] [expr { $ungated_mean - [rmr_mean_arrival $pins] }]]
}
utl::info FLW 1056 [format "clock gates: %d of %d delayed, ungated registers' mean %.1f ps" \
  [dict size $chains] [llength $gates] $ungated_mean]

# Late subtrees of the register tree
# With the gates aligned, the skid's ungated head entry still arrived about
# 30 ps after the ungated mean on slice run 27's tree, and hold repair took
# 2,425 buffers, 91 of the first 140 endpoints on that entry. The clock
# enters the slice at the middle of its east edge, and every register west of
# the header store column is clocked round one of its ends: on the global
# routes of slice run 29's tree the 26 leaves there arrived 55 to 59 ps after
# the ungated mean, which feeding each leaf from one level up brought only to
# 40 to 47 ps. The step therefore works top down, in rounds: a clock buffer
# whose registers' mean arrives more than RMR_LEAF_LATE_TOLERANCE ps (15)
# after the ungated mean, and whose earliest register would stay within that
# tolerance of it, is fed from its parent buffer's input, the highest such
# buffer of each branch first; after each round the tree is timed again, and
# a move that brought its registers' mean less than 5 ps closer to the
# ungated mean is taken back. Delay buffers are never skipped.
proc rmr_subtree_pins { inst } {
  set pins {}
  set nets [list [rmr_output_net $inst]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set sink [$iterm getInst]
      if { [rmr_is_buffer $sink] } {
        lappend nets [rmr_output_net $sink]
      } elseif { [string match ICG* [[$sink getMaster] getName]] } {
        lappend nets [[$sink findITerm GCLK] getNet]
      } elseif { [rmr_is_sink $iterm] && ![[$sink getMaster] isBlock] } {
        lappend pins "[$sink getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}
proc rmr_pins_range { pins } {
  set sum 0.0
  set low 1e9
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set sum [expr { $sum + $arrival }]
    set low [expr { min($low, $arrival) }]
  }
  return [list [expr { $sum / max([llength $pins], 1) }] $low]
}
proc rmr_is_tree_buffer { inst } {
  if { $inst == "NULL" || ![rmr_is_buffer $inst] || [regexp {^(delaybuf_|rmr_clk_delay_)} [$inst getName]] } {
    return 0
  }
  set out [rmr_output_net $inst]
  return [expr { $out != "NULL" && [$out getSigType] eq "CLOCK" }]
}
set leaf_tolerance [expr { [info exists ::env(RMR_LEAF_LATE_TOLERANCE)] ? $::env(RMR_LEAF_LATE_TOLERANCE) : 15.0 }]
# roots: clock nets that no tree buffer drives
set roots {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && ![rmr_is_tree_buffer [rmr_driver $net]] } {
    lappend roots $net
  }
}
set moved 0
set taken_back 0
for { set round 1 } { $round <= 4 } { incr round } {
  set ungated_mean [rmr_mean_arrival $ungated]
  set moves {}
  set queue $roots
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set parent [rmr_driver $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [string match ICG* [[$inst getMaster] getName]] } {
        lappend queue [[$inst findITerm GCLK] getNet]
        continue
      }
      if { ![rmr_is_buffer $inst] } {
        continue
      }
      set out [rmr_output_net $inst]
      if { $out == "NULL" } {
        continue
      }
      if { ![rmr_is_tree_buffer $inst] || ![rmr_is_tree_buffer $parent] } {
        lappend queue $out
        continue
      }
      set pins [rmr_subtree_pins $inst]
      if { [llength $pins] == 0 } {
        continue
      }
      lassign [rmr_pins_range $pins] mean low
      set late [expr { $mean - $ungated_mean }]
      set shift [expr { [get_property [get_pins "[$parent getName]/Y"] arrival_max_rise]
                        - [get_property [get_pins "[$parent getName]/A"] arrival_max_rise] }]
      if { $late > $leaf_tolerance && $low - $shift > $ungated_mean - $leaf_tolerance } {
        lappend moves [list $inst $net [[$parent findITerm A] getNet] $late $pins]
      } else {
        lappend queue $out
      }
    }
  }
  if { [llength $moves] == 0 } {
    break
  }
  foreach move $moves {
    lassign $move inst feed above late pins
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $above
  }
  rmr_clock_parasitics
  set back 0
  foreach move $moves {
    lassign $move inst feed above late pins
    set now [expr { [lindex [rmr_pins_range $pins] 0] - $ungated_mean }]
    if { abs($now) > abs($late) - 5.0 } {
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $feed
      incr back
      utl::info FLW 1057 [format "round %d: %s, %d registers %.1f ps after the ungated mean, %.1f ps from one level up: taken back" \
        $round [$inst getName] [llength $pins] $late $now]
    } else {
      incr moved
      utl::info FLW 1057 [format "round %d: %s, %d registers %.1f ps after the ungated mean, now %.1f ps" \
        $round [$inst getName] [llength $pins] $late $now]
    }
  }
  incr taken_back $back
  if { $back > 0 } {
    rmr_clock_parasitics
  }
  if { $back == [llength $moves] } {
    break
  }
}
utl::info FLW 1058 "late subtrees: $moved fed from one level up, $taken_back taken back"

# constraints again, with port budgets against the built tree
read_sdc $::env(RMR_SDC)
rmr_clock_parasitics_end
report_clock_skew
# Shift paths between branches of the tree need hold buffers beyond the
# default cap of a fifth of the cells.
repair_timing_helper -max_buffer_percent 35
detailed_placement
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# trunk rule
# Nets above the leaf level can take double spacing on M2 to M5. Their width
# stays at the minimum, since the kit's width table allows no double
# width (M4 and M5 take 24 nm or 120 nm) and a via must be exactly as wide as
# the wire it lands on. The rule is set after repair, because repair_timing
# stops with ODB-0445 on a tree that carries one. It is off by default
# (RMR_CLOCK_TRUNK_RULE = 1 sets it): on slice run 9 global routing did not
# converge with it, disabling it net by net, while it routed without.
if { [info exists ::env(RMR_CLOCK_TRUNK_RULE)] && $::env(RMR_CLOCK_TRUNK_RULE) } {
  set width {}
  set spacing {}
  foreach layer [$tech getLayers] {
    if { [$layer getType] != "ROUTING" } {
      continue
    }
    set level [$layer getRoutingLevel]
    set factor [expr { $level >= 2 && $level <= 5 ? 2.0 : 1.0 }]
    lappend width [$layer getName] [expr { [$layer getWidth] / double([$tech getDbUnitsPerMicron]) }]
    lappend spacing [$layer getName] [expr { $factor * [$layer getSpacing] / [$tech getDbUnitsPerMicron] }]
  }
  create_ndr -name rmr_clock_trunk -width $width -spacing $spacing
  set trunk {}
  foreach entry $::rmr_sram_clocks {
    lassign $entry inst root_name
    lappend trunk {*}[rmr_trunk_nets [$block findNet $root_name]]
  }
  foreach net [lsort -unique $trunk] {
    assign_ndr -ndr rmr_clock_trunk -net [$net getName]
  }
  utl::info FLW 944 "[llength [lsort -unique $trunk]] trunk nets take rmr_clock_trunk, spacing $spacing"
}
