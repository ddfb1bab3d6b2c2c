# Slice macro placement
# Data enters on the east (spine) edge and leaves on the west (pipe) edge.
# The two header store halves stand back to back as the only full-height
# column, with the merge and skid west of it and everything else east. The
# short SRAMs hang from the north edge as one shelf, so the packet bus passes
# under them.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]


# macros by master and by the unit that holds them
proc rmr_macros { master_name {pattern *} } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]] } {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

set header_low [rmr_macros fakeram_256x128 *header_lo*]
set header_high [rmr_macros fakeram_256x128 *header_hi*]
set override [rmr_macros fakeram_256x64 *override*]
set node_bank0 [rmr_macros fakeram_256x64 *node_bank0*]
set node_bank1 [rmr_macros fakeram_256x64 *node_bank1*]
set group_head [rmr_macros fakeram7_256x32 *group_head*]
foreach role {header_low header_high override node_bank0 node_bank1 group_head} {
  if { [llength [set $role]] != 1 } {
    utl::error FLW 910 "slice macros: [llength [set $role]] macros match the $role role"
  }
}
set placed [concat $header_low $header_high $override $node_bank0 $node_bank1 $group_head]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst getName] ni $placed } {
    utl::error FLW 913 "slice macros: [$inst getName] has no place in the plan"
  }
}

# sizes in um
set west_width 28.0
set write_pocket_width 12.0
# The walker pocket's 16 um mouth overflowed by one track in ten tiles once
# the spine inputs were registered at the pins (slice run 13). It takes
# 2.16 um from the east strip, which then keeps only rst, the error flags
# and scan above the shelf.
set walker_pocket_width 18.16
set wide_width 16.72
set narrow_width 8.36
set tall_height 84.0
set short_height 42.0
# The column stands 2.16 um lower than in slice runs 13 to 23 (south channel
# 9.72 um), so that the north channel, which takes the high half's read
# data, the override's and most of the expander's nets (about 285 of the
# 423 that cross), has 14.28 um against the south channel's 138 nets. Every
# routing marker of those runs stood at the column's north corners.
set south_channel 7.56

# Origins go on the site and row grid of the core, never west of the
# position asked for, so that macros set side by side never overlap.
set site_width 0.054
set row_height 0.27
proc rmr_snap { value origin pitch } {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

set header_low_x [rmr_snap [expr {$core_left + $west_width}] $core_left $site_width]
set header_high_x [rmr_snap [expr {$header_low_x + $wide_width}] $core_left $site_width]
set column_right [expr {$header_high_x + $wide_width}]
set override_x [rmr_snap [expr {$column_right + $write_pocket_width}] $core_left $site_width]
set node_bank0_x [rmr_snap [expr {$override_x + $wide_width}] $core_left $site_width]
set node_bank1_x [rmr_snap [expr {$node_bank0_x + $wide_width + $walker_pocket_width}] $core_left $site_width]
set group_head_x [rmr_snap [expr {$node_bank1_x + $wide_width}] $core_left $site_width]
if { $group_head_x + $narrow_width > $core_right - 14.0 } {
  utl::error FLW 911 "slice macros: the core is too narrow for the shelf and the port strip"
}

set column_y [rmr_snap [expr {$core_bottom + $south_channel}] $core_bottom $row_height]
set shelf_y [expr {$core_bottom + floor(($core_top - $short_height - $core_bottom) / $row_height) * $row_height}]

proc rmr_place { name x y orient } {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  utl::info FLW 912 "placed $name at $x $y $orient"
}

# header store
# The low half faces the merge (pins west) and the high half faces the input
# buffer (pins east). Both read at the top of their pin edge, next to the
# north channel that takes the high half to the merge, and both write at the
# bottom, next to the south channel that takes the low half's write data.
rmr_place $header_low $header_low_x $column_y MX
rmr_place $header_high $header_high_x $column_y R180

# shelf on the north edge
# The override faces the write pocket, so its read data turns straight into
# the north channel. The node banks face each other across the walker pocket
# with their address pins at its mouth, because the next pointer goes from
# either bank to both addresses in one cycle.
rmr_place $override $override_x $shelf_y MX
rmr_place $node_bank0 $node_bank0_x $shelf_y R180
rmr_place $node_bank1 $node_bank1_x $shelf_y MX
rmr_place $group_head $group_head_x $shelf_y MY

# Channels over the column
# Every net between the west and east regions crosses the header store in
# the channels above and below it. They take no cells, and no rows but the
# one on the core's edge, so that the rails and their vias leave nearly every
# M2 and M4 track to the crossing nets. That one row's rails keep the grid
# joined across the column, since M5 runs only north-south.
proc rmr_channel { x_min x_max y_min y_max cut_min cut_max } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {round($x_min * $dbu)}]
  set x1 [expr {round($x_max * $dbu)}]
  odb::dbBlockage_create $block $x0 [expr {round($y_min * $dbu)}] $x1 [expr {round($y_max * $dbu)}]

  set y0 [expr {round($cut_min * $dbu)}]
  set y1 [expr {round($cut_max * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1 } {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x [$box xMin]
    set row_y [$box yMin]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $row_x) / $pitch}]
    if { $left_sites > 0 } {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $left_sites $pitch
    }
    set right_x [expr {$row_x + (($x1 - $row_x + $pitch - 1) / $pitch) * $pitch}]
    set right_sites [expr {($row_end - $right_x) / $pitch}]
    if { $right_sites > 0 } {
      odb::dbRow_create $block ${name}_e $site $right_x $row_y $orient HORIZONTAL $right_sites $pitch
    }
  }
}

set column_top [expr {$column_y + $tall_height}]
rmr_channel $header_low_x $column_right $core_bottom $column_y \
  [expr {$core_bottom + $row_height}] $column_y
rmr_channel $header_low_x $column_right $column_top $core_top \
  $column_top [expr {$core_top - $row_height}]

# Corners of the pin edges at the read end
# The high half's read data leaves its east edge up to the column's
# north-east corner, and the low half's reaches its west edge up to the
# north-west corner. There the read data turns into the north channel beside
# the nets that come round the column, and with cells packed against the
# edge (repair buffers among them) the router ran out of tracks: every
# routing marker of slice runs 22 to 23 stood within 3 um of those corners.
# No cell stands in a strip beside the pin edge below either corner, and
# the taps that tapcell put there go again (flow/rmr_slice/tapcell_post.tcl).
set pin_corner_width 3.0
set pin_corner_depth 10.8
proc rmr_hard_blockage { x_min y_min x_max y_max } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  odb::dbBlockage_create $block [expr {round($x_min * $dbu)}] [expr {round($y_min * $dbu)}] \
    [expr {round($x_max * $dbu)}] [expr {round($y_max * $dbu)}]
  utl::info FLW 916 "placement blockage $x_min $y_min $x_max $y_max"
}
rmr_hard_blockage [expr {$header_low_x - $pin_corner_width}] [expr {$column_top - $pin_corner_depth}] \
  $header_low_x $column_top
rmr_hard_blockage $column_right [expr {$column_top - $pin_corner_depth}] \
  [expr {$column_right + $pin_corner_width}] $column_top

# No V4 beside the header store's pin edges
# A net that comes off an M5 track within a few tens of nm of an SRAM's edge
# lands its V4 on an M4 pad inside M4's wide-metal spacing to the SRAM's
# obstruction. Every routing marker of slice run 22e (four) and of the ECO
# routes of slice run 25 (four to eight) was of that kind, at 0.015 to 0.086
# um from the header store's pin edges. V4 is barred in a strip 0.2 um wide
# outside each pin edge, over the column's height, except beside the SRAM's
# own pins (0.05 um above and below each), where the pins take their vias: a
# strip over the pins' ends left one marker in slice run 28, a V4 of a
# header store pin's access cutting into it. M4 and M5 still cross the strip.
set v4_strip_width 0.2
set v4_pin_clearance 0.05
proc rmr_cut_obstruction { layer_name x_min y_min x_max y_max } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if { $layer == "NULL" } {
    utl::error FLW 917 "slice macros: no layer $layer_name"
  }
  odb::dbObstruction_create $block $layer [expr {round($x_min * $dbu)}] [expr {round($y_min * $dbu)}] \
    [expr {round($x_max * $dbu)}] [expr {round($y_max * $dbu)}]
  utl::info FLW 918 "$layer_name obstruction $x_min $y_min $x_max $y_max"
}
# the y ranges (um) of a macro's pins that reach its edge at x_edge, widened
# by the clearance
proc rmr_edge_pin_ranges { inst_name x_edge clearance } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $inst_name]
  set edge [expr {round($x_edge * $dbu)}]
  set ranges {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$iterm getBBox]
    if { abs([$box xMin] - $edge) <= 1 || abs([$box xMax] - $edge) <= 1 } {
      lappend ranges [list [expr {[$box yMin] / double($dbu) - $clearance}] \
        [expr {[$box yMax] / double($dbu) + $clearance}]]
    }
  }
  if { [llength $ranges] == 0 } {
    utl::error FLW 919 "slice macros: no pin of $inst_name reaches x = $x_edge"
  }
  return [lsort -real -index 0 $ranges]
}
# V4 strips beside one pin edge, between the pins
proc rmr_v4_strips { inst_name x_edge x_min x_max y_min y_max clearance } {
  set y $y_min
  set count 0
  foreach range [rmr_edge_pin_ranges $inst_name $x_edge $clearance] {
    lassign $range pin_min pin_max
    if { $pin_min > $y } {
      rmr_cut_obstruction V4 $x_min $y $x_max [expr {min($pin_min, $y_max)}]
      incr count
    }
    set y [expr {max($y, $pin_max)}]
  }
  if { $y < $y_max } {
    rmr_cut_obstruction V4 $x_min $y $x_max $y_max
    incr count
  }
  return $count
}
set strips [rmr_v4_strips $header_low $header_low_x [expr {$header_low_x - $v4_strip_width}] $header_low_x \
  $column_y $column_top $v4_pin_clearance]
incr strips [rmr_v4_strips $header_high $column_right $column_right [expr {$column_right + $v4_strip_width}] \
  $column_y $column_top $v4_pin_clearance]
utl::info FLW 1059 "V4 strips beside the header store's pin edges: $strips"
