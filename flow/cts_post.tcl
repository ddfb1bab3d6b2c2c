# After the clock tree: SRAM clock pins, constraints again, then repair

# SRAM clock pins
# An SRAM needs 50 ps of hold on every input and gives its read data 218 ps
# after the clock, so it is clocked ahead of the registers that talk to it.
# Each SRAM gets a buffer of its own beside its clock pin, fed from the
# ungated register tree a few levels above the leaf nearest to it.
proc rmr_driver_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc rmr_is_tree_buffer { inst } {
  return [expr { $inst != "NULL" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] }]
}

# the tree nets from a buffer's input up to the root port, nearest first
proc rmr_nets_above { inst root_name } {
  set nets {}
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [[$inst findITerm A] getNet]
    if { $net == "NULL" } {
      return {}
    }
    lappend nets $net
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == $root_name } {
        return $nets
      }
    }
    set inst [rmr_driver_inst $net]
    if { ![rmr_is_tree_buffer $inst] } {
      return {}
    }
  }
  return {}
}

proc rmr_leaf_buffers { root_name } {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![rmr_is_tree_buffer $inst] || ![string match clkbuf* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net == "NULL" } {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if { [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
        incr sinks
      }
    }
    if { $sinks > 0 && [llength [rmr_nets_above $inst $root_name]] > 0 } {
      lappend leaves $inst
    }
  }
  return $leaves
}

set block [ord::get_db_block]
set levels_up [expr { [info exists ::env(RMR_SRAM_CLOCK_LEVELS)] ? $::env(RMR_SRAM_CLOCK_LEVELS) : 4 }]
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach entry $::rmr_sram_clocks {
  lassign $entry inst root_name
  set leaves [rmr_leaf_buffers $root_name]
  if { [llength $leaves] == 0 } {
    utl::error FLW 923 "no ungated leaf of $root_name for [$inst getName]"
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set nearest_distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] bx by
    set distance [expr { abs($bx - $x) + abs($by - $y) }]
    if { $distance < $nearest_distance } {
      set nearest_distance $distance
      set nearest $leaf
    }
  }
  set above [rmr_nets_above $nearest $root_name]
  set source [lindex $above [expr { min($levels_up, [llength $above]) - 1 }]]

  regsub -all {[^A-Za-z0-9_]} [$inst getName] {_} clean_name
  set buffer [odb::dbInst_create $block $sram_buffer "sram_clkbuf_$clean_name"]
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block "sram_clk_$clean_name"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  utl::info FLW 924 "[$inst getName] clk from [$source getName], [llength $above] levels below the root"
}
detailed_placement

# constraints again, with port budgets against the built tree
set ::clock_tree_built 1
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
