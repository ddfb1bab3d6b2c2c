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
estimate_parasitics -placement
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
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    if { abs($arrival - $target) < abs($best_arrival - $target) } {
      set best_feed $feed
      set best_arrival $arrival
    }
  }
  if { [$input getNet] != $best_feed } {
    $input disconnect
    $input connect $best_feed
    estimate_parasitics -placement
  }
  utl::info FLW 943 [format "%s clock %.1f ps, its registers %.1f ps, lead %.1f ps, from %s" \
    $name $best_arrival [expr { $target + $sram_lead }] [expr { $target + $sram_lead - $best_arrival }] [$best_feed getName]]
}

# constraints again, with port budgets against the built tree
read_sdc $::env(RMR_SDC)
estimate_parasitics -placement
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
