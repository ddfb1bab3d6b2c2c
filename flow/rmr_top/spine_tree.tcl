# Spine fan-out tree: one trunk per packet bit down the spine channel, with a
# buffer at the level of each slice pair's pins and a repeater halfway
# between the pairs

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# The tree runs down the middle of the spine channel, between the west
# slices' east edge and the east slices' west edge.
set west_box [[$block findInst u_slice0] getBBox]
set east_box [[$block findInst u_slice2] getBBox]
set channel_x [expr {([$west_box xMax] + [$east_box xMin]) / 2.0 / $dbu}]

set pairs {north {u_slice0 u_slice2} south {u_slice1 u_slice3}}

# The gap between the west pair holds the table controller, whose cells
# fill the channel's mouth there. Repeaters stay 4 um clear of it (top run 8
# overflowed at the mouth with 42 repeaters and 599 controller cells in it).
set gap_low [expr {[[[$block findInst u_slice1] getBBox] yMax] / $dbu - 4.0}]
set gap_high [expr {[[[$block findInst u_slice0] getBBox] yMin] / $dbu + 4.0}]

# A repeater is sized by the wire it drives. In top run 7 one north buffer
# drove the whole 115 um trunk, and the south buffer's input took 232 ps at
# SS on the worst spine path.
proc rmr_tree_buffer { length } {
  if { $length <= 40.0 } {
    return BUFx4f_ASAP7_75t_L
  } elseif { $length <= 150.0 } {
    return BUFx6f_ASAP7_75t_L
  }
  return BUFx12f_ASAP7_75t_L
}

proc rmr_pin_xy { iterm } {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Leaf loads of a net and the buffers on the way, through the buffers that
# placement and its repair added.
proc rmr_net_leaves { net } {
  set leaves {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { ![$master isBlock] && [string match BUF* [$master getName]] } {
      lappend buffers $inst
      lassign [rmr_net_leaves [[$inst findITerm Y] getNet]] below_leaves below_buffers
      lappend leaves {*}$below_leaves
      lappend buffers {*}$below_buffers
    } else {
      lappend leaves $iterm
    }
  }
  return [list $leaves $buffers]
}

# spine nets to more than one slice
set spine_nets {}
foreach inst [$block getInsts] {
  if { ![string match u_spine/* [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    lassign [rmr_net_leaves $net] leaves buffers
    set slices {}
    foreach leaf $leaves {
      set leaf_inst [$leaf getInst]
      if { [[$leaf_inst getMaster] isBlock] } {
        lappend slices [$leaf_inst getName]
      }
    }
    if { [llength [lsort -unique $slices]] > 1 } {
      lappend spine_nets [list [$net getName] $buffers]
    }
  }
}
if { ![llength $spine_nets] } {
  utl::error FLW 930 "spine tree: no u_spine net reaches more than one slice"
}

# Buffers from placement's repair come out first, so that every slice pin
# hangs on the net of its spine driver again.
set placement_buffers 0
foreach entry $spine_nets {
  lassign $entry name buffers
  if { ![llength $buffers] } {
    continue
  }
  set net [$block findNet $name]
  lassign [rmr_net_leaves $net] leaves
  foreach leaf $leaves {
    if { [$leaf getNet] ne $net } {
      $leaf disconnect
      $leaf connect $net
    }
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if { ![llength [$output getITerms]] && ![llength [$output getBTerms]] } {
      odb::dbNet_destroy $output
    }
    incr placement_buffers
  }
}

# pair buffers
# The south buffer goes in first, on the slice pins of its pair. The north
# buffer then takes its own pair's pins and the south buffer's input, so the
# trunk continues from the north pair down the channel.
set tree_nets {}
set tree_buffers 0
set resized_drivers 0
set index 0
foreach entry $spine_nets {
  set net [$block findNet [lindex $entry 0]]
  set next_load {}
  foreach pair {south north} {
    set loads {}
    set load_points {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] && [[$iterm getInst] getName] in [dict get $pairs $pair] } {
        lappend loads $iterm
        lappend load_points [rmr_pin_xy $iterm]
      }
    }
    if { ![llength $loads] } {
      continue
    }
    set level 0.0
    foreach point $load_points {
      set level [expr {$level + [lindex $point 1]}]
    }
    set level [expr {$level / [llength $load_points]}]
    set pins {}
    foreach iterm $loads {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if { $next_load ne "" } {
      lassign $next_load pin next_level
      set repeater_level [expr {($level + $next_level) / 2.0}]
      if { $repeater_level > $gap_low && $repeater_level < $gap_high } {
        if { $repeater_level - $gap_low < $gap_high - $repeater_level } {
          set repeater_level $gap_low
        } else {
          set repeater_level $gap_high
        }
      }
      set half [expr {abs($next_level - $level) / 2.0}]
      insert_buffer -buffer_cell [rmr_tree_buffer $half] -net [get_nets [$net getName]] \
        -load_pins [get_pins $pin] -location [list $channel_x $repeater_level] \
        -buffer_name spine_repeater_$index -net_name spine_repeater_net_$index
      set repeater_net [[[$block findInst [file dirname $pin]] findITerm A] getNet]
      foreach iterm [$repeater_net getITerms] {
        if { [$iterm isOutputSignal] } {
          set repeater [$iterm getInst]
        }
      }
      lappend tree_nets [$repeater_net getName]
      incr tree_buffers
      lappend pins "[$repeater getName]/A"
    }
    # A slice pin carries its own wire to the input buffer inside, about
    # 20 fF, so every pair buffer is a BUFx12f.
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$net getName]] \
      -load_pins [get_pins $pins] -location [list $channel_x $level] \
      -buffer_name spine_${pair}_$index -net_name spine_${pair}_net_$index
    set built_net [[lindex $loads 0] getNet]
    foreach iterm [$built_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set buffer [$iterm getInst]
      }
    }
    lappend tree_nets [$built_net getName]
    incr tree_buffers
    set next_load [list "[$buffer getName]/A" $level]
  }

  # The spine driver (an inverter after the register's QN) is sized for its
  # wire to the first pair buffer.
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver_inst [$iterm getInst]
    lassign [$driver_inst getLocation] driver_x driver_y
    set length [expr {abs($driver_x / $dbu - $channel_x) + abs($driver_y / $dbu - [lindex $next_load 1])}]
    set master [[$driver_inst getMaster] getName]
    if { [regexp {^INVx(\d+)_ASAP7_75t_(\w+)$} $master -> drive vt] } {
      set wanted [expr {$length <= 40.0 ? 2 : ($length <= 100.0 ? 4 : 6)}]
      if { $wanted > $drive } {
        replace_cell [get_cells [$driver_inst getName]] INVx${wanted}_ASAP7_75t_$vt
        incr resized_drivers
      }
    }
  }
  incr index
}

# The built nets are kept out of repair, which would otherwise buffer them
# again from its own estimate.
set_dont_touch [get_nets $tree_nets]

utl::info FLW 931 "spine tree: [llength $spine_nets] nets, $tree_buffers buffers, $placement_buffers placement buffers removed, $resized_drivers drivers upsized"
