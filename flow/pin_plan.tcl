# Pin plan helpers for both levels

proc rmr_bus { name } {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set term [$bterm getName]
    if { $term eq $name } {
      return [list $term]
    }
    if { [regexp {^(.*)\[(\d+)\]$} $term -> base index] && $base eq $name } {
      lappend bits [list $index $term]
    }
  }
  if { ![llength $bits] } {
    utl::error FLW 920 "pin plan: no port $name"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc rmr_pin_list { buses } {
  set names {}
  foreach bus $buses {
    lappend names {*}[rmr_bus $bus]
  }
  return $names
}

# One pin on a side edge (M4) at height y, or on the north or south edge
# (M5) at x, each on the layer's track grid.
proc rmr_side_pin { name x y } {
  set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $name -layer M4 -location [list $x $y] \
    -pin_size {0.192 0.024} -force_to_die_boundary
}

proc rmr_end_pin { name x y } {
  set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $name -layer M5 -location [list $x $y] \
    -pin_size {0.024 0.192} -force_to_die_boundary
}

# Spread the names evenly between two heights of a side edge, or between two
# places along the north or south edge.
proc rmr_place_pins { names edge_position from to {edge side} } {
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  if { $step < 0.096 } {
    utl::error FLW 921 "pin plan: $count pins do not fit between $from and $to"
  }
  set index 0
  foreach name $names {
    set place [expr {$from + ($index + 0.5) * $step}]
    if { $edge eq "side" } {
      rmr_side_pin $name $edge_position $place
    } else {
      rmr_end_pin $name $place $edge_position
    }
    incr index
  }
}

# Every port must have a place.
proc rmr_check_pins { } {
  set block [ord::get_db_block]
  set missing {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } {
      lappend missing [$bterm getName]
    }
  }
  if { [llength $missing] } {
    utl::error FLW 922 "pin plan: [llength $missing] ports have no place, [lrange $missing 0 9]"
  }
}
