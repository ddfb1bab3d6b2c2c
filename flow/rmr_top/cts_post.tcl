# Top clock tree, after the tree is built

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc rmr_new_buffer { master name x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  return $inst
}

proc rmr_new_clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# slice trunk
# One buffer beside the clock port, one at the middle of the four slice clock
# pins, which all face the spine, one for the north and one for the south
# pair, and one beside each pin, so every slice is clocked as early as the die
# allows and with a sharp edge. With the middle buffer driving the four pins,
# the edge reached them with 220 to 244 ps of slew at SS (release 1.0), which
# the slice's timing view takes as ideal: flat timing then read the slices'
# registers about 37 ps later than the view at SS.
# No stage drives more than 42 um of wire. In top run 14 the port's buffer
# drove the middle one over 144 um and the middle one the slice buffers over
# up to 62 um: those stages took 142 and 152 ps at SS but still 113 and 125
# ps at FF, being mostly wire, while the top's registers hang on a chain of
# cells, which speeds up twice as much. The top's registers then came only
# 48 ps after the slice pins at FF and hold into the slices missed by 57 ps;
# the tree step had also read the slice pins 142 ps early at SS on its
# straight-line estimate of those long wires. Short stages are mostly cell,
# scale with the corner as the top's chain does, and estimate closely.
set stage_length [expr { 42.0 * $dbu }]
lassign [lindex $::rmr_slice_clocks 0] first_slice root_name
set root [$block findNet $root_name]
set port [$block findBTerm clk]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set port_y [expr { [$port_box yMin] - 5 * $dbu }]
set sum_x 0
set sum_y 0
foreach entry $::rmr_slice_clocks {
  lassign [[[lindex $entry 0] findITerm clk] getAvgXY] found x y
  set sum_x [expr { $sum_x + $x }]
  set sum_y [expr { $sum_y + $y }]
}
set middle_x [expr { $sum_x / 4 }]
set middle_y [expr { $sum_y / 4 }]

# buffer named name at (x, y) driven by net from; returns its output net
proc rmr_trunk_stage { master name from x y } {
  set buffer [rmr_new_buffer $master $name $x $y]
  set net [rmr_new_clock_net ${name}_net]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $net
  return $net
}

# repeaters from (x0, y0) to (x1, y1), none more than a stage apart; returns
# the net that reaches (x1, y1)
proc rmr_trunk_run { master prefix from x0 y0 x1 y1 stage } {
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set count [expr { int(ceil(double($length) / $stage)) - 1 }]
  for { set i 1 } { $i <= $count } { incr i } {
    set f [expr { double($i) / ($count + 1) }]
    set from [rmr_trunk_stage $master ${prefix}_$i $from \
      [expr { $x0 + $f * ($x1 - $x0) }] [expr { $y0 + $f * ($y1 - $y0) }]]
  }
  return $from
}

set net [rmr_trunk_stage $trunk_master slice_clkbuf_head $root $port_x $port_y]
set net [rmr_trunk_run $trunk_master slice_clkbuf_trunk $net $port_x $port_y $middle_x $middle_y $stage_length]
set middle_net [rmr_trunk_stage $trunk_master slice_clkbuf_middle $net $middle_x $middle_y]
set head [$block findInst slice_clkbuf_head]
foreach side {north south} {
  set members {}
  set sum_y 0
  foreach entry $::rmr_slice_clocks {
    set slice [lindex $entry 0]
    lassign [[$slice findITerm clk] getAvgXY] found x y
    if { ($side eq "north") == ($y > $middle_y) } {
      lappend members $slice
      set sum_y [expr { $sum_y + $y }]
    }
  }
  if { [llength $members] != 2 } {
    utl::error FLW 970 "slice trunk: [llength $members] slice clock pins $side of the middle, 2 planned"
  }
  set side_y [expr { ($middle_y + $sum_y / 2) / 2 }]
  set net [rmr_trunk_run $trunk_master slice_clkbuf_${side}_run $middle_net $middle_x $middle_y $middle_x $side_y $stage_length]
  set side_net [rmr_trunk_stage $trunk_master slice_clkbuf_$side $net $middle_x $side_y]
  foreach slice $members {
    set pin [$slice findITerm clk]
    lassign [$pin getAvgXY] found x y
    set net [rmr_trunk_run $trunk_master slice_clkbuf_[$slice getName]_run $side_net $middle_x $side_y $x $y $stage_length]
    $pin connect [rmr_trunk_stage $trunk_master slice_clkbuf_[$slice getName] $net $x $y]
  }
}
utl::info FLW 971 "slice trunk: [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] slice_clkbuf_*]] buffers"
detailed_placement

# register tree delay
# The slices' port registers are clocked some way after their clock pin, so
# the top's register tree is delayed by a chain of buffers at its root. The
# chain is as long as balances the hold slack of the paths between the levels
# without hold buffers: the worst of the top's paths into the slices (which a
# later top clock helps) against the worst of the slices' paths into the top
# (which it hurts), each the worse of the slow and the fast corner, as the
# slices' Liberty views give them. Setup across the levels has hundreds of
# picoseconds to spare either way (top run 11: 474 ps into the slices and
# 604 ps out of them at SS), while hold has a window of about 70 ps at FF.
# Aiming the chain at the slices' mean insertion (their latest registers,
# from max_clock_tree_path) had put the top's registers 456 ps after the
# slice pins at SS but only 161 ps after them at FF, since a chain of small
# buffers slows with the corner far more than the slices' tree of wide
# buffers and wires, and 2,971 hold buffers followed (top run 11).
proc rmr_slice_insertion { } {
  foreach library $::env(SLOW_LIB_FILES) {
    if { ![string match *rmr_slice* $library] } {
      continue
    }
    set file [open $library]
    set text [read $file]
    close $file
    set values [regexp -all -inline {timing_type : max_clock_tree_path;[^\}]*?values\("([0-9.]+)"\)[^\}]*?\}[^\}]*?values\("([0-9.]+)"\)} $text]
    if { [llength $values] >= 3 } {
      return [expr { ([lindex $values 1] + [lindex $values 2]) / 2.0 }]
    }
  }
  utl::error FLW 964 "no max_clock_tree_path in the slice's slow view"
}
set insertion [rmr_slice_insertion]

proc rmr_register_mean { } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if { [string match u_slice* [get_full_name $pin]] } {
      continue
    }
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 967 "no register on clk"
  }
  return [expr { $sum / $count }]
}

# worst hold slack (ps) of the paths through pins, at either corner
proc rmr_hold_worst { pins } {
  set worst 1e9
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -through $pins] {
      set slack [get_property $path slack]
      if { $slack < $worst } {
        set worst $slack
      }
    }
  }
  if { $worst == 1e9 } {
    utl::error FLW 968 "no hold path through the slices' pins"
  }
  return $worst
}
set slice_inputs {}
set slice_outputs {}
foreach entry $::rmr_slice_clocks {
  set name [[lindex $entry 0] getName]
  foreach pin [get_pins $name/*] {
    if { [get_property $pin direction] eq "input" && ![string match */clk [get_full_name $pin]] } {
      lappend slice_inputs $pin
    } elseif { [get_property $pin direction] eq "output" } {
      lappend slice_outputs $pin
    }
  }
}

set ::clock_tree_built 1
read_sdc $::env(RMR_SDC)
estimate_parasitics -placement
set slice_arrival [get_property [get_pins [$first_slice getName]/clk] arrival_max_rise]
set register_mean [rmr_register_mean]
set into [rmr_hold_worst $slice_inputs]
set out_of [rmr_hold_worst $slice_outputs]
utl::info FLW 965 [format "slice pins %.1f ps, top registers %.1f ps, slice insertion %.1f ps; hold into the slices %.1f ps, out of them %.1f ps" \
  $slice_arrival $register_mean $insertion $into $out_of]

# The chain goes between the root net and every load on it but the slice
# trunk's head buffer. Buffers are added while the paths into the slices are
# the worse side; the last one is taken off again if it made the balance
# worse.
set loads {}
foreach iterm [$root getITerms] {
  if { ![$iterm isOutputSignal] && [$iterm getInst] != $head } {
    lappend loads $iterm
  }
}
lassign [[lindex $loads 0] getAvgXY] found chain_x chain_y
set chain_net $root
set chain 0
set chain_buffers {}
while { $into < $out_of && $chain < 40 } {
  set delay [rmr_new_buffer $delay_master "rmr_clk_delay_$chain" $chain_x $chain_y]
  # A net named as an instance makes the SPEF's internal nodes read as that
  # instance's pins.
  set next_net [rmr_new_clock_net "rmr_clk_delay_net_$chain"]
  foreach iterm $loads {
    $iterm disconnect
  }
  [$delay findITerm A] connect $chain_net
  [$delay findITerm Y] connect $next_net
  foreach iterm $loads {
    $iterm connect $next_net
  }
  lappend chain_buffers [list $delay $chain_net $next_net]
  set chain_net $next_net
  incr chain
  estimate_parasitics -placement
  set previous [expr { min($into, $out_of) }]
  set into [rmr_hold_worst $slice_inputs]
  set out_of [rmr_hold_worst $slice_outputs]
  utl::info FLW 969 [format "%d delay buffers: hold into the slices %.1f ps, out of them %.1f ps" $chain $into $out_of]
  if { min($into, $out_of) < $previous } {
    # the last buffer overshot: take it off again
    lassign [lindex $chain_buffers end] delay before after
    foreach iterm $loads {
      $iterm disconnect
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $after
    foreach iterm $loads {
      $iterm connect $before
    }
    set chain_net $before
    incr chain -1
    estimate_parasitics -placement
    set into [rmr_hold_worst $slice_inputs]
    set out_of [rmr_hold_worst $slice_outputs]
    break
  }
}
detailed_placement
estimate_parasitics -placement
set slice_arrival [get_property [get_pins [$first_slice getName]/clk] arrival_max_rise]
set register_mean [rmr_register_mean]
utl::info FLW 966 [format "%d delay buffers: slice pins %.1f ps, top registers %.1f ps, apart %.1f ps (slice insertion %.1f); hold into the slices %.1f ps, out of them %.1f ps" \
  $chain $slice_arrival $register_mean [expr { $register_mean - $slice_arrival }] $insertion $into $out_of]

# constraints again, with port budgets against the built tree
read_sdc $::env(RMR_SDC)
estimate_parasitics -placement
report_clock_skew
repair_timing_helper -max_buffer_percent 35
detailed_placement
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
