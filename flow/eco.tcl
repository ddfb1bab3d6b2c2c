# ECO on a level's routed database: slew, capacitance, setup and hold repair
# on extracted parasitics, then the changed nets routed again
# Run through the flow's environment (make run). The result is written as the
# fill stage of the eco variant, so the flow's final report and GDS follow.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/eco_droute.tcl
read_db $::env(RMR_ODB)
set eco_dir $::env(RMR_ECO_RESULTS)
file mkdir $eco_dir

# The flow mode leaves scan_en free, so shift paths are repaired too.
set ::env(RMR_MODE) flow
set ::clock_tree_built 1
read_sdc $::env(RMR_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Extracted parasitics come from the routed level's own SPEF (RMR_SPEF),
# written by the flow's final report or flow/eco_extract.tcl in a session of
# its own: extract_parasitics rewrites the wires it reads, without the
# router's patches (on top run 16 from 21,553 patch rectangles to 1,789, and
# 9,647 minimum-area markers), which only matters where wires are kept.
if { [info exists ::env(RMR_SPEF)] && $::env(RMR_SPEF) ne "" } {
  file copy -force $::env(RMR_SPEF) $eco_dir/eco_start.spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $eco_dir/eco_start.spef
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_dir/eco_start.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# cells before the edits
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# edits
# The platform's layer settings come first: without them the incremental
# global route guides the new nets over M1 and the M8 and M9 mesh.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Registers that repair moved far from their leaf clock buffer get a slow
# clock edge over the long leaf wire. Each is moved to the nearest leaf of the
# same tree, named after the same root net, so its gating stays the same.
set stray_limit 25000
set leaves [dict create]
foreach inst [$block getInsts] {
  if { ![string match clkbuf_leaf_* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if { $net eq "NULL" || ![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> root] } {
    continue
  }
  dict lappend leaves $root $inst
}
set moved 0
dict for {root buffers} $leaves {
  foreach buffer $buffers {
    lassign [$buffer getLocation] bx by
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK" } {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if { abs($x - $bx) + abs($y - $by) <= $stray_limit } {
        continue
      }
      set nearest $buffer
      set nearest_distance [expr { abs($x - $bx) + abs($y - $by) }]
      foreach other $buffers {
        lassign [$other getLocation] ox oy
        set distance [expr { abs($x - $ox) + abs($y - $oy) }]
        if { $distance < $nearest_distance } {
          set nearest $other
          set nearest_distance $distance
        }
      }
      if { $nearest ne $buffer } {
        set target [[$nearest findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $target
        foreach changed_net [list $net $target] {
          set wire [$changed_net getWire]
          if { $wire ne "NULL" } {
            odb::dbWire_destroy $wire
          }
        }
        utl::info FLW 952 "ECO: [[$iterm getInst] getName] clock from [$target getName], [expr {$nearest_distance / 1000.0}] um away"
        incr moved
      }
    }
  }
}
utl::info FLW 953 "ECO: $moved registers moved to a nearer leaf"

# Registers with no leaf within reach get a leaf of their own. The top's
# spine registers for the four slices stand along the spine, and one leaf
# 40 um from the nearest of them gave a clock slew of 125.6 ps at TT (top run
# 12). Each group of such registers within reach of one another gets a copy
# of its leaf at its centroid, fed from the leaf's own input.
set new_leaves 0
set leaf_index 0
dict for {root buffers} $leaves {
  foreach buffer $buffers {
    lassign [$buffer getLocation] bx by
    set net [[$buffer findITerm Y] getNet]
    set far {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK" } {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if { abs($x - $bx) + abs($y - $by) > $stray_limit } {
        lappend far $iterm
      }
    }
    while { [llength $far] > 0 } {
      set far [lassign $far first]
      lassign [[$first getInst] getLocation] fx fy
      set group [list $first]
      set rest {}
      foreach iterm $far {
        lassign [[$iterm getInst] getLocation] x y
        if { abs($x - $fx) + abs($y - $fy) <= $stray_limit } {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      # names left free by an earlier pass
      while { [$block findInst "eco_clk_leaf_$leaf_index"] ne "NULL" } {
        incr leaf_index
      }
      set leaf [odb::dbInst_create $block [$buffer getMaster] "eco_clk_leaf_$leaf_index"]
      $leaf setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
      $leaf setPlacementStatus PLACED
      set leaf_net [odb::dbNet_create $block "eco_clk_leaf_net_$leaf_index"]
      $leaf_net setSigType CLOCK
      [$leaf findITerm A] connect [[$buffer findITerm A] getNet]
      [$leaf findITerm Y] connect $leaf_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      foreach changed_net [list $net [[$buffer findITerm A] getNet]] {
        set wire [$changed_net getWire]
        if { $wire ne "NULL" } {
          odb::dbWire_destroy $wire
        }
      }
      utl::info FLW 961 "ECO: [$leaf getName] beside [$buffer getName] for [llength $group] registers"
      incr new_leaves
    }
  }
}
utl::info FLW 962 "ECO: $new_leaves leaves added"

# Clock gate delay chains trimmed on extracted parasitics
# The tree step puts delay buffers in front of clock gates whose registers
# arrive early on its estimate (flow/rmr_slice/cts_post.tcl). Where the
# routed tree brings a gate's registers more than RMR_ECO_GATE_CHAIN_TOLERANCE
# ps (the slice's configuration) after the mean of the ungated registers, the
# buffers nearest the gate come out, as many as the lateness over the
# chain's measured delay a buffer. On slice run 28 the four gates behind
# clkbuf_leaf_7_clk, each with a chain of three, arrived 35 to 46 ps late:
# their feed runs round the header store column, which the tree step's
# estimate did not see. The chain's nets are a few um long and beside the
# gate, so the step changes little routing; it runs before the late subtree
# and gate steps below, which then see the trimmed arrivals.
if { [info exists ::env(RMR_ECO_GATE_CHAIN_TOLERANCE)] && $::env(RMR_ECO_GATE_CHAIN_TOLERANCE) ne "" } {
  set chain_tolerance $::env(RMR_ECO_GATE_CHAIN_TOLERANCE)
  proc rmr_eco_gated_pins { gate } {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while { [llength $nets] > 0 } {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set sink [$iterm getInst]
        if { [regexp {^(BUF|CKINV|INV|HB)} [[$sink getMaster] getName]] } {
          set out [[$sink findITerm Y] getNet]
          if { $out ne "NULL" } {
            lappend nets $out
          }
        } elseif { [[$iterm getMTerm] getName] eq "CLK" && ![[$sink getMaster] isBlock] } {
          lappend pins "[$sink getName]/CLK"
        }
      }
    }
    return $pins
  }
  set gated_pins [dict create]
  set chain_gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend chain_gates $inst
      foreach pin [rmr_eco_gated_pins $inst] {
        dict set gated_pins $pin 1
      }
    }
  }
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if { [dict exists $gated_pins $name] || [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
      continue
    }
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 1060 "ECO: no ungated register found"
  }
  set ungated_mean [expr { $sum / $count }]
  set trimmed 0
  foreach gate $chain_gates {
    # the chain, from the gate back to its feed
    set chain {}
    set net [[$gate findITerm CLK] getNet]
    while { 1 } {
      set driver NULL
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "NULL" || ![string match rmr_clk_delay_gate_* [$driver getName]] } {
        break
      }
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }
    if { [llength $chain] == 0 } {
      continue
    }
    set pins [rmr_eco_gated_pins $gate]
    if { [llength $pins] == 0 } {
      continue
    }
    set sum 0.0
    foreach pin $pins {
      set sum [expr { $sum + [get_property [get_pins $pin] arrival_max_rise] }]
    }
    set late [expr { $sum / [llength $pins] - $ungated_mean }]
    if { $late <= $chain_tolerance } {
      continue
    }
    set per_buffer [expr { ([get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]
                            - [get_property [get_pins "[[lindex $chain end] getName]/A"] arrival_max_rise]) / [llength $chain] }]
    if { $per_buffer <= 1.0 } {
      utl::error FLW 1061 [format "ECO: the delay chain before %s reads %.1f ps a buffer" [$gate getName] $per_buffer]
    }
    set remove [expr { min([llength $chain], int(round($late / $per_buffer))) }]
    if { $remove == 0 } {
      continue
    }
    # The gate takes the net in front of the last buffer that goes.
    set last_removed [lindex $chain [expr { $remove - 1 }]]
    set feed [[$last_removed findITerm A] getNet]
    [$gate findITerm CLK] disconnect
    foreach buffer [lrange $chain 0 [expr { $remove - 1 }]] {
      set out [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if { $out ne "NULL" && [llength [$out getITerms]] == 0 } {
        odb::dbNet_destroy $out
      }
    }
    [$gate findITerm CLK] connect $feed
    rmr_eco_destroy_wire $feed
    utl::info FLW 1062 [format "ECO: %s, %d registers %.1f ps after the ungated mean of %.1f ps: %d of %d delay buffers (%.1f ps each) removed, clock from %s" \
      [$gate getName] [llength $pins] $late $ungated_mean $remove [llength $chain] $per_buffer [$feed getName]]
    incr trimmed
  }
  utl::info FLW 1063 "ECO: $trimmed clock gate delay chains trimmed"
}

# Helpers for the clock tree and the port registers
proc rmr_eco_clock_node { inst } {
  set name [[$inst getMaster] getName]
  if { [string match ICG* $name] } {
    return [list CLK GCLK]
  }
  if { [regexp {^(BUF|CKINV|INV|HB)} $name] } {
    return [list A Y]
  }
  return {}
}
proc rmr_eco_node_net { inst side } {
  set pins [rmr_eco_clock_node $inst]
  set iterm [$inst findITerm [lindex $pins [expr { $side eq "in" ? 0 : 1 }]]]
  return [expr { $iterm eq "NULL" ? "NULL" : [$iterm getNet] }]
}
# earliest and latest register clock arrival below a net, through buffers and
# gates, the latest of its port registers (-1e9 without one), and the counts
# of registers and port registers
proc rmr_eco_subtree_span { net } {
  if { [info exists ::rmr_span($net)] } {
    return $::rmr_span($net)
  }
  set early 1e9
  set late -1e9
  set late_port -1e9
  set registers 0
  set ports 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [llength [rmr_eco_clock_node $inst]] > 0 } {
      set out [rmr_eco_node_net $inst out]
      if { $out ne "NULL" } {
        lassign [rmr_eco_subtree_span $out] e l p r n
        set early [expr { min($early, $e) }]
        set late [expr { max($late, $l) }]
        set late_port [expr { max($late_port, $p) }]
        incr registers $r
        incr ports $n
      }
    } elseif { [[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock] } {
      set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
      set early [expr { min($early, $arrival) }]
      set late [expr { max($late, $arrival) }]
      incr registers
      if { [dict exists $::rmr_port_registers [$inst getName]] } {
        set late_port [expr { max($late_port, $arrival) }]
        incr ports
      }
    }
  }
  set ::rmr_span($net) [list $early $late $late_port $registers $ports]
  return $::rmr_span($net)
}
# Registers on port paths, as the port skew limit counts them: those that
# inputs reach and those that reach outputs. Clock ports and scan_en, which
# reaches every scan flop in this mode and is held by case analysis in the
# sign-off modes, are left out.
proc rmr_eco_port_registers { } {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if { $name ni $clock_sources && $name ne "scan_en" } {
      lappend inputs $port
    }
  }
  set registers [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if { [llength $cell] > 0 } {
      dict set registers [[sta::sta_to_db_inst $cell] getName] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if { [llength $cell] > 0 } {
      dict set registers [[sta::sta_to_db_inst $cell] getName] 1
    }
  }
  return $registers
}
# Scan chain ends clocked late or early
# A chain's first flop takes scan_in at its SI and its last drives its
# scan_out port, so both count as port registers, and stitching by location
# leaves whatever flop comes first or last there: on slice run 22 one chain
# ended on the in-flight line's gated branch (flight_line[128], 56 ps after
# the mean at sign-off, the worst port register), another on the skid's
# fourth entry, and a third started there. Where a chain's first or last
# flop arrives more than RMR_ECO_CHAIN_END ps from the mean, the flop of the
# same chain nearest to it that is no port register and whose clock lies
# from 15 ps before to 5 ps after the mean moves to that end of the chain,
# and its neighbours are joined. The chain plan (RMR_SCAN_PLAN) is written
# again beside the result. The step comes before the late subtrees' below,
# so that they see the new chain ends, and the window keeps the new end out
# of a subtree that moves.
if { [info exists ::env(RMR_ECO_CHAIN_END)] && $::env(RMR_ECO_CHAIN_END) ne "" } {
  set chain_end_limit $::env(RMR_ECO_CHAIN_END)
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  set chain_mean [expr { $sum / max($count, 1) }]
  set port_registers [rmr_eco_port_registers]
  set stream [open $::env(RMR_SCAN_PLAN)]
  set plan_lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  set chains [dict create]
  # split, not list parsing, which would take the names' backslashes
  foreach line $plan_lines {
    lassign [split $line " "] in_port out_port name
    dict lappend chains "$in_port $out_port" $name
  }
  proc rmr_eco_clock_arrival { inst } {
    return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  }
  # the flop of a chain nearest to ref that may stand at one of its ends
  proc rmr_eco_chain_pick { block members first last ref port_registers mean } {
    lassign [$ref getLocation] rx ry
    set best -1
    set best_distance 1e18
    for { set index $first } { $index <= $last } { incr index } {
      set inst [$block findInst [lindex $members $index]]
      if { [dict exists $port_registers [$inst getName]] } {
        continue
      }
      set arrival [rmr_eco_clock_arrival $inst]
      if { $arrival < $mean - 15.0 || $arrival > $mean + 5.0 } {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr { abs($x - $rx) + abs($y - $ry) }]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
    }
    return [list $best [expr { $best_distance / 1000.0 }]]
  }
  set moved_ends 0
  dict for {ports members} $chains {
    lassign $ports in_port out_port
    foreach name [list [lindex $members 0] [lindex $members end]] {
      if { [$block findInst $name] eq "NULL" } {
        utl::error FLW 981 "ECO: chain plan names $name, which the database does not have"
      }
    }
    # The head: scan_in reaches its SI, so it counts as a port register too.
    set head [$block findInst [lindex $members 0]]
    set head_arrival [rmr_eco_clock_arrival $head]
    if { abs($head_arrival - $chain_mean) > $chain_end_limit } {
      lassign [rmr_eco_chain_pick $block $members 2 [expr { [llength $members] - 2 }] $head \
        $port_registers $chain_mean] best distance
      if { $best < 0 } {
        utl::warn FLW 986 "ECO: chain from $in_port starts on [$head getName] at [format %.1f $head_arrival] ps, and no flop of it qualifies"
      } else {
        set chosen [$block findInst [lindex $members $best]]
        set next [$block findInst [lindex $members $best+1]]
        set head_in [[$head findITerm SI] getNet]
        set chosen_in [[$chosen findITerm SI] getNet]
        set next_in [[$next findITerm SI] getNet]
        [$chosen findITerm SI] disconnect
        [$chosen findITerm SI] connect $head_in
        [$head findITerm SI] disconnect
        [$head findITerm SI] connect $next_in
        [$next findITerm SI] disconnect
        [$next findITerm SI] connect $chosen_in
        foreach changed_net [list $head_in $chosen_in $next_in] {
          rmr_eco_destroy_wire $changed_net
        }
        set members [concat [list [lindex $members $best]] [lreplace $members $best $best]]
        utl::info FLW 987 [format "ECO: chain from %s started on %s at %.1f ps; %s (%.1f ps, %.1f um away) moves to its head" \
          $in_port [$head getName] $head_arrival [$chosen getName] [rmr_eco_clock_arrival $chosen] $distance]
        incr moved_ends
      }
    }
    # The end drives scan_out.
    set last [$block findInst [lindex $members end]]
    set last_arrival [rmr_eco_clock_arrival $last]
    if { abs($last_arrival - $chain_mean) > $chain_end_limit } {
      lassign [rmr_eco_chain_pick $block $members 1 [expr { [llength $members] - 2 }] $last \
        $port_registers $chain_mean] best distance
      if { $best < 0 } {
        utl::warn FLW 982 "ECO: chain to $out_port ends on [$last getName] at [format %.1f $last_arrival] ps, and no flop of it qualifies"
      } else {
        set chosen [$block findInst [lindex $members $best]]
        set next [$block findInst [lindex $members $best+1]]
        # the port's buffer and the net that feeds it
        set out_term [$block findBTerm $out_port]
        set out_buffer NULL
        foreach iterm [[$out_term getNet] getITerms] {
          if { [$iterm isOutputSignal] } {
            set out_buffer [$iterm getInst]
          }
        }
        if { $out_buffer eq "NULL" } {
          utl::error FLW 983 "ECO: no buffer drives $out_port"
        }
        set end_net [[$out_buffer findITerm A] getNet]
        set chosen_in [[$chosen findITerm SI] getNet]
        set next_in [[$next findITerm SI] getNet]
        [$next findITerm SI] disconnect
        [$next findITerm SI] connect $chosen_in
        [$chosen findITerm SI] disconnect
        [$chosen findITerm SI] connect $end_net
        [$out_buffer findITerm A] disconnect
        [$out_buffer findITerm A] connect $next_in
        foreach changed_net [list $chosen_in $next_in $end_net] {
          rmr_eco_destroy_wire $changed_net
        }
        set members [concat [lreplace $members $best $best] [list [lindex $members $best]]]
        utl::info FLW 984 [format "ECO: chain to %s ended on %s at %.1f ps; %s (%.1f ps, %.1f um away) moves to its end" \
          $out_port [$last getName] $last_arrival [$chosen getName] [rmr_eco_clock_arrival $chosen] $distance]
        incr moved_ends
      }
    }
    dict set chains $ports $members
  }
  set stream [open $eco_dir/scan_chains.txt w]
  dict for {ports members} $chains {
    foreach name $members {
      puts $stream "$ports $name"
    }
  }
  close $stream
  utl::info FLW 985 "ECO: $moved_ends scan chain heads and ends moved, mean [format %.1f $chain_mean] ps"
} elseif { [info exists ::env(RMR_SCAN_PLAN)] && $::env(RMR_SCAN_PLAN) ne "" } {
  file copy -force $::env(RMR_SCAN_PLAN) $eco_dir/scan_chains.txt
}

# Late subtrees of the clock tree skip their parent buffer
# On slice run 22 the leaves of the skid's first entry and of the in-flight
# line, west of the header store column, were fed from level-4 buffers east
# of it: their nets ran round the column's end, about 150 um for 60 um
# across, and the registers arrived 55 to 61 ps after the mean against the
# port skew limit of 44.4 ps. The tree builder timed them on straight-line
# estimates. On the extracted parasitics, each highest subtree whose latest
# port register arrives more than RMR_ECO_LATE_SUBTREE ps after the mean of
# all registers is fed from its parent buffer's input, and so gains that
# buffer's delay (about 30 ps), provided that at least half its registers
# are port registers and that its earliest register stays within half that
# limit of the mean after the move. Clock gates count as buffers here.
# Without those two conditions, on slice run 22's routed database, a skid
# entry with 2 port registers among 309 (a scan chain's end) was fed 60 ps
# earlier, and hold repair took 2,008 buffers against 583.
# The step runs where RMR_ECO_LATE_SUBTREE is set (the slice, one clock).
# At the top the mean of all clock pins mixes clk's registers with pclk's,
# and clk's registers are balanced against the slices' internal clock, which
# that mean does not show: on top run 13 the step fed clk's whole register
# tree from two levels up.
if { [info exists ::env(RMR_ECO_LATE_SUBTREE)] && $::env(RMR_ECO_LATE_SUBTREE) ne "" } {
  set late_subtree $::env(RMR_ECO_LATE_SUBTREE)
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  set tree_mean [expr { $sum / max($count, 1) }]
  set ::rmr_port_registers [rmr_eco_port_registers]
  utl::info FLW 966 "ECO: [dict size $::rmr_port_registers] port registers"
  array unset ::rmr_span
  set skipped 0
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] eq "CLOCK" } {
      lappend nets $net
    }
  }
  # top down: roots are clock nets that no buffer or gate drives
  set queue {}
  foreach net $nets {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || [llength [rmr_eco_clock_node $driver]] == 0 } {
      lappend queue $net
    }
  }
  set moves {}
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    set parent NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set parent [$iterm getInst]
      }
    }
    set above NULL
    # Delay buffers are the tree's own insertion delay (delaybuf_*, from the
    # tree builder) or the top's balance against the slices (rmr_clk_delay_*):
    # they are never skipped.
    if { $parent ne "NULL" && [regexp {^(BUF|HB)} [[$parent getMaster] getName]]
         && ![regexp {^(delaybuf_|rmr_clk_delay_)} [$parent getName]] } {
      set above [rmr_eco_node_net $parent in]
      set above_driver NULL
      if { $above ne "NULL" } {
        foreach iterm [$above getITerms] {
          if { [$iterm isOutputSignal] } {
            set above_driver [$iterm getInst]
          }
        }
      }
      if { $above_driver eq "NULL" || [llength [rmr_eco_clock_node $above_driver]] == 0 } {
        set above NULL
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [llength [rmr_eco_clock_node $inst]] == 0 } {
        continue
      }
      set out [rmr_eco_node_net $inst out]
      if { $out eq "NULL" } {
        continue
      }
      lassign [rmr_eco_subtree_span $out] early late late_port registers ports
      set shift 0.0
      if { $above ne "NULL" } {
        set shift [expr { [get_property [get_pins "[$parent getName]/Y"] arrival_max_rise]
                          - [get_property [get_pins "[$parent getName]/A"] arrival_max_rise] }]
      }
      if { $above ne "NULL" && $late_port > $tree_mean + $late_subtree
           && $ports >= 0.5 * $registers && $early - $shift > $tree_mean - 0.5 * $late_subtree } {
        lappend moves [list $iterm $net $above $early $late]
      } else {
        lappend queue $out
      }
    }
  }
  foreach move $moves {
    lassign $move iterm net above early late
    $iterm disconnect
    $iterm connect $above
    foreach changed_net [list $net $above] {
      set wire [$changed_net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
    utl::info FLW 963 [format "ECO: %s fed from %s in place of %s, its registers %.1f to %.1f ps against a mean of %.1f ps" \
      [[$iterm getInst] getName] [$above getName] [$net getName] $early $late $tree_mean]
    incr skipped
  }
  # A buffer whose loads have all moved up goes, with its net.
  set emptied [dict create]
  foreach move $moves {
    lassign $move iterm net above early late
    if { [dict exists $emptied [$net getName]] } {
      continue
    }
    set driver NULL
    set loads 0
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      } else {
        incr loads
      }
    }
    if { $loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne "NULL" } {
      utl::info FLW 965 "ECO: [$driver getName] left without loads, removed with [$net getName]"
      dict set emptied [$net getName] 1
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  utl::info FLW 964 "ECO: $skipped late clock subtrees fed from one level up"
}

# Clock gates with a register clocked late against the mean of all
# registers take a stronger gate of the same family. The skid's ICGx1 gates
# drive a BUFx24 and left the first entry's registers 46 to 50 ps after the
# mean on slice run 9, against a port skew limit of 44.4 ps. The limit comes
# from the level's configuration (RMR_ECO_GATE_LATE, the slice's): at the
# top the mean of all registers mixes clk with pclk, as for the subtree step
# above, and on top run 15 the step would have strengthened 9 gates of a
# tree whose clock checks pass.
if { [info exists ::env(RMR_ECO_GATE_LATE)] && $::env(RMR_ECO_GATE_LATE) ne "" } {
  set late_limit $::env(RMR_ECO_GATE_LATE)
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  set register_mean [expr { $sum / max($count, 1) }]
  set gates 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![regexp {^ICGx1_ASAP7_75t_(.)$} [$master getName] -> flavour] } {
      continue
    }
    set branch_sum 0.0
    set branch_count 0
    set branch_latest 0.0
    set nets [list [[$inst findITerm GCLK] getNet]]
    while { [llength $nets] > 0 } {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set sink [$iterm getInst]
        if { [regexp {^(BUF|CKINV|INV|HB)} [[$sink getMaster] getName]] } {
          set out [[$sink findITerm Y] getNet]
          if { $out ne "NULL" } {
            lappend nets $out
          }
        } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
          set arrival [get_property [get_pins "[$sink getName]/CLK"] arrival_max_rise]
          set branch_sum [expr { $branch_sum + $arrival }]
          set branch_latest [expr { max($branch_latest, $arrival) }]
          incr branch_count
        }
      }
    }
    if { $branch_count == 0 } {
      continue
    }
    set branch_mean [expr { $branch_sum / $branch_count }]
    utl::info FLW 956 [format "ECO: %s, %d registers, mean %.1f ps, latest %.1f ps" \
      [$inst getName] $branch_count $branch_mean $branch_latest]
    if { $branch_latest > $register_mean + $late_limit } {
      set stronger [[ord::get_db] findMaster ICGx4_ASAP7_75t_$flavour]
      $inst swapMaster $stronger
      utl::info FLW 954 [format "ECO: %s to %s, its latest register at %.1f ps against a mean of %.1f ps" \
        [$inst getName] [$stronger getName] $branch_latest $register_mean]
      incr gates
    }
  }
  utl::info FLW 955 "ECO: $gates clock gates strengthened"
}

# nets that the estimate names with a pin its global route misses (EST-0026)
proc rmr_eco_missing_route_nets { log } {
  set block [ord::get_db_block]
  set stream [open $log]
  set text [read $stream]
  close $stream
  set nets [dict create]
  foreach {match name} [regexp -all -inline {EST-0026\] Missing route to pin \S+ in net (\S+)\.} $text] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 993 "ECO: the estimate names net $name, which the database does not have"
    }
    dict set nets $name $net
  }
  return [dict values $nets]
}

# Parasitics for the repair
# The nets edited above have lost their wires, and the repair's new cells
# bring nets of their own. Without an estimate for them, the repair timed
# them as bare pins: on slice run 22's database a first pass put a BUFx2 on
# a wire of 52 fF, which the next extraction read at 399 ps through the gate
# it drove (-273.0 ps of setup). Every net is therefore estimated from the
# global routes, which the repair then updates for each net it changes, and
# the extracted parasitics are read again for every net that was not edited.
set edited [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$net getWire] eq "NULL" } {
    dict set edited [string map {\\ {}} [$net getName]] 1
  }
}
utl::teeFileBegin $eco_dir/eco_estimate.log
estimate_parasitics -global_routing
utl::teeFileEnd
# unedited nets only: an edited net keeps its estimate
set held {}
foreach net [rmr_eco_missing_route_nets $eco_dir/eco_estimate.log] {
  if { ![dict exists $edited [string map {\\ {}} [$net getName]]] } {
    lappend held $net
  }
}
set dropped [rmr_eco_spef_without $eco_dir/eco_start.spef $eco_dir/eco_kept.spef $edited]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_dir/eco_kept.spef
}
file delete $eco_dir/eco_kept.spef
utl::info FLW 967 "ECO: [dict size $edited] edited nets on global-route estimates, $dropped of them left out of the extracted parasitics; [llength $held] nets without a whole global route kept on their extracted parasitics"
report_worst_slack -max
report_worst_slack -min

# A net that the routed parasitics read within the slew limit can still be
# too long for setup: the top's scan_in[14] crossed 250 um to the far slice
# with one repeater (231 ps at the pin, top run 12). Wires beyond the limit
# get repeaters as well.
set wire_limit [expr { [info exists ::env(RMR_ECO_WIRE_LENGTH)] ? $::env(RMR_ECO_WIRE_LENGTH) : 150 }]
# Slew and capacitance are repaired with a margin: the ECO's global-route
# estimates read slews below the limit where sign-off's extraction then read
# up to 366 ps against 320 (slice run 22: 21 pins, on a skid select net of 24
# loads and on single-drive scan flop outputs), though this session's own
# extraction had reported them before the repair.
set slew_margin [expr { [info exists ::env(RMR_ECO_SLEW_MARGIN)] ? $::env(RMR_ECO_SLEW_MARGIN) : 20 }]
# repair_design builds each net's tree from its global route, and stops
# (RSZ-0074) where that route misses one of the net's pins. On the result of
# slice run 22d's first pass, the global route (incremental, or afresh for
# every net, or after a new pin access analysis alike) missed 40 pins of 20
# routed nets, which the estimate reports (EST-0026), and repair_design
# stopped on u_merge/wire8120 and u_merge/_4140_. Those nets keep their
# extracted parasitics, and the repair leaves them as routed (do-not-touch
# for the repair only); a net that stops the repair anyway is added and the
# repair runs anew, at most 50 times.
proc rmr_eco_repair_design { eco_dir held args } {
  set block [ord::get_db_block]
  foreach net $held {
    $net setDoNotTouch 1
  }
  for { set attempt 1 } { $attempt <= 50 } { incr attempt } {
    set log $eco_dir/eco_repair_design_$attempt.log
    utl::teeFileBegin $log
    set failed [catch { repair_design {*}$args } message]
    utl::teeFileEnd
    if { !$failed } {
      break
    }
    set stream [open $log]
    set text [read $stream]
    close $stream
    if { ![regexp {RSZ-0074} $message]
         || ![regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']+' and net '([^']+)'} $text -> name] } {
      error $message
    }
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net isDoNotTouch] } {
      utl::error FLW 990 "ECO: repair_design stopped again on net $name: $message"
    }
    $net setDoNotTouch 1
    lappend held $net
    utl::warn FLW 992 "ECO: repair_design stopped on $name without a whole global route; it is left as routed (attempt $attempt)"
  }
  if { $failed } {
    utl::error FLW 991 "ECO: repair_design stopped 50 times: $message"
  }
  return $held
}
set held [rmr_eco_repair_design $eco_dir $held -max_wire_length $wire_limit -slew_margin $slew_margin -cap_margin $slew_margin]
# Setup is repaired with a wide margin, because the detailed route that
# follows moved it by 50 ps on slice run 9 (-10.2 ps in this session's view,
# -61.7 ps at sign-off after a 5 ps margin).
set setup_margin [expr { [info exists ::env(RMR_ECO_SETUP_MARGIN)] ? $::env(RMR_ECO_SETUP_MARGIN) : 40 }]
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin 10 -verbose
foreach net $held {
  $net setDoNotTouch 0
}

report_worst_slack -max
report_worst_slack -min

# Only new and resized cells may move. The others are locked while the new
# ones are legalized, then released again.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 950 "ECO: [llength $changed] new or resized cells"

# Every net on a new or resized cell is routed again.
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 951 "ECO: [dict size $nets] nets with new or moved pins"
# A few overflows are left to the detailed router: on slice run 22's
# database the repair on global-route estimates added 917 cells, and the
# incremental route then stopped on congestion (GRT-0116).
global_route -end_incremental -allow_congestion -congestion_report_file $eco_dir/eco_congestion.rpt
write_guides $eco_dir/eco.guide

# With the other wires left in place, the detailed router's first pass
# reported about 500,000 markers on both levels (top run 4, slice run 9).
# Every signal wire is therefore removed, and the router starts again from
# the global routes, which keep all but the changed nets as they were.
if { ![info exists ::env(RMR_ECO_KEEP_WIRES)] || !$::env(RMR_ECO_KEEP_WIRES) } {
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    rmr_eco_destroy_wire $net
  }
}
# With RMR_ECO_ROUTE_SESSIONS = 1 (off on the slice, flow/rmr_slice/config.mk), the detailed
# route runs in sessions of its own (flow/eco_route.tcl, make slice-eco),
# one attempt each, from the database and guides written here.
file delete $eco_dir/eco_route.status $eco_dir/eco_access_tried.txt
if { [info exists ::env(RMR_ECO_ROUTE_SESSIONS)] && $::env(RMR_ECO_ROUTE_SESSIONS) } {
  write_db $eco_dir/eco_route_in.odb
  write_sdc $eco_dir/6_1_fill.sdc
  utl::info FLW 1071 "ECO: edits written for the route sessions ($eco_dir/eco_route_in.odb)"
} else {
  rmr_eco_detailed_route $eco_dir

  # filler cells, supplies, result
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $eco_dir/6_1_fill.odb
  write_sdc $eco_dir/6_1_fill.sdc
  # the route sessions of make slice-eco have nothing left to do
  set stream [open $eco_dir/eco_route.status w]
  puts $stream done
  close $stream
}
