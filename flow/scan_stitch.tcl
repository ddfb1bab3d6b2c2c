# Scan chain stitching by location, after global placement
# The flops were swapped for SDFH before placement, each shifting its own
# output. Here each clock domain's flops are ordered by branch and location
# and cut into equal chains, which join the scan ports through a buffer at
# each end. SDFH has QN only, so every stage
# inverts, which the shift simulation allows for.

# the clock port that a register's clock pin comes from, through clock gates
# and buffers
proc rmr_clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 8 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc rmr_scan_flops { clock_port } {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] \
           && [rmr_clock_root [$inst findITerm CLK]] == $clock_port } {
      lappend flops $inst
    }
  }
  return $flops
}

# Flops are kept together by the clock net that reaches them before the tree
# is built (the port or a clock gate's output), so that neighbours in a chain
# sit on one branch of the tree and shift paths need little hold repair.
# Branches follow each other by their centre, and each branch is walked as a
# serpentine through horizontal bands.
proc rmr_scan_order { flops band_height y0 } {
  set branches {}
  foreach inst $flops {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
  }

  set keyed_branches {}
  dict for {name members} $branches {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set count [llength $members]
    set band [expr { int(abs($sum_y / $count - $y0) / (4 * $band_height)) }]
    set along [expr { $band % 2 ? -$sum_x / $count : $sum_x / $count }]
    lappend keyed_branches [list $band $along $name]
  }

  set ordered {}
  foreach branch [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed_branches]]] {
    set keyed {}
    foreach inst [dict get $branches [lindex $branch 2]] {
      lassign [$inst getLocation] x y
      set band [expr { int(abs($y - $y0) / $band_height) }]
      set along [expr { $band % 2 ? -$x : $x }]
      lappend keyed [list $band $along [$inst getName] $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
      lappend ordered [lindex $entry 3]
    }
  }
  return $ordered
}

proc rmr_port_location { bterm } {
  set box [$bterm getBBox]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000) }]
  return [list $x $y]
}

# The buffer's name takes the port's without brackets, because an escaped
# instance name is spelled differently in the Verilog and the SPEF that
# sign-off writes, and its parasitics then fail to load.
proc rmr_scan_buffer { name location } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  regsub -all {[\[\]]} $name {_} name
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Connects one chain: port -> buffer -> SI ... QN -> buffer -> port.
proc rmr_scan_chain { in_port out_port flops } {
  set block [ord::get_db_block]
  set in_term [$block findBTerm $in_port]
  set out_term [$block findBTerm $out_port]
  if { $in_term == "NULL" || $out_term == "NULL" || [llength $flops] == 0 } {
    utl::error FLW 911 "scan stitch: bad chain $in_port -> $out_port ([llength $flops] flops)"
  }

  # the RTL leaves scan_in unread and ties scan_out low
  set in_net [$in_term getNet]
  foreach iterm [$in_net getITerms] {
    utl::error FLW 912 "scan stitch: $in_port already drives [[$iterm getInst] getName]"
  }
  set out_net [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if { ![string match TIE* [[$inst getMaster] getName]] } {
      utl::error FLW 913 "scan stitch: $out_port is driven by [$inst getName]"
    }
    $iterm disconnect
    set used 0
    foreach other [$inst getITerms] {
      if { [$other getNet] != "NULL" && ![[$other getNet] isSpecial] } {
        set used 1
      }
    }
    if { !$used } {
      odb::dbInst_destroy $inst
    }
  }

  set in_buffer [rmr_scan_buffer "scan_in_buf_$in_port" [rmr_port_location $in_term]]
  regsub -all {[\[\]]} [$in_buffer getName] {_} clean_name
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "${clean_name}_net"]
  [$in_buffer findITerm Y] connect $previous

  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  set out_buffer [rmr_scan_buffer "scan_out_buf_$out_port" [rmr_port_location $out_term]]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
}

# Splits one domain's ordered flops over its ports, in order, and writes the
# chain plan for the shift simulation.
proc rmr_scan_stitch { clock_port in_ports out_ports band_height y0 plan_file } {
  set flops [rmr_scan_order [rmr_scan_flops $clock_port] $band_height $y0]
  set count [llength $flops]
  set chains [llength $in_ports]
  if { $count < $chains } {
    utl::error FLW 914 "scan stitch: $count flops on $clock_port for $chains chains"
  }
  set plan [open $plan_file a]
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set first [expr { $chain * $count / $chains }]
    set last [expr { ($chain + 1) * $count / $chains - 1 }]
    set members [lrange $flops $first $last]
    rmr_scan_chain [lindex $in_ports $chain] [lindex $out_ports $chain] $members
    foreach inst $members {
      puts $plan "[lindex $in_ports $chain] [lindex $out_ports $chain] [$inst getName]"
    }
    utl::info FLW 915 "scan chain [lindex $in_ports $chain] -> [lindex $out_ports $chain]: [llength $members] flops on $clock_port"
  }
  close $plan
}
