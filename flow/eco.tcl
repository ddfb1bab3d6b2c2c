# ECO on a level's routed database: slew, capacitance, setup and hold repair
# on extracted parasitics, then the changed nets routed again
# Run through the flow's environment (make run). The result is written as the
# fill stage of the eco variant, so the flow's final report and GDS follow.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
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

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/eco_start.spef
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

# Clock gates with a register clocked late against the mean of all
# registers take a stronger gate of the same family. The skid's ICGx1 gates
# drive a BUFx24 and left the first entry's registers 46 to 50 ps after the
# mean on slice run 9, against a port skew limit of 44.4 ps.
set late_limit 38.0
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

# A net that the routed parasitics read within the slew limit can still be
# too long for setup: the top's scan_in[14] crossed 250 um to the far slice
# with one repeater (231 ps at the pin, top run 12). Wires beyond the limit
# get repeaters as well.
set wire_limit [expr { [info exists ::env(RMR_ECO_WIRE_LENGTH)] ? $::env(RMR_ECO_WIRE_LENGTH) : 150 }]
repair_design -max_wire_length $wire_limit
# Setup is repaired with a wide margin, because the detailed route that
# follows moved it by 50 ps on slice run 9 (-10.2 ps in this session's view,
# -61.7 ps at sign-off after a 5 ps margin).
set setup_margin [expr { [info exists ::env(RMR_ECO_SETUP_MARGIN)] ? $::env(RMR_ECO_SETUP_MARGIN) : 40 }]
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin 10 -verbose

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
global_route -end_incremental
write_guides $eco_dir/eco.guide

# With the other wires left in place, the detailed router's first pass
# reported about 500,000 markers on both levels (top run 4, slice run 9).
# Every signal wire is therefore removed, and the router starts again from
# the global routes, which keep all but the changed nets as they were.
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $eco_dir/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# filler cells, supplies, result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $eco_dir/6_1_fill.odb
write_sdc $eco_dir/6_1_fill.sdc
