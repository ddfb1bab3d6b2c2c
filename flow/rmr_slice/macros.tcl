# Slice macro placement
# Data enters on the east (spine) edge and leaves on the west (pipe) edge.
# From west to east: skid, header store low half (pins east), merge column
# with the override table, header store high half (pins west), node banks
# (pins east), walker column, group head (pins west), port strip.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_bottom + $core_top) / 2.0}]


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

# column widths in um
set skid_width 28.0
set merge_width 34.0
set merge_left_width 11.0
set walker_width 22.0
set port_strip_width 14.0
set wide_width 16.72
set narrow_width 8.36
set tall_height 84.0
set short_height 42.0

set header_low_x [expr {$core_left + $skid_width}]
set override_x [expr {$header_low_x + $wide_width + $merge_left_width}]
set header_high_x [expr {$header_low_x + $wide_width + $merge_width}]
set group_head_x [expr {$core_right - $port_strip_width - $narrow_width}]
set node_x [expr {$group_head_x - $walker_width - $wide_width}]
if { $node_x < $header_high_x + $wide_width + 2.0 } {
  utl::error FLW 911 "slice macros: the core is too narrow for the node bank column"
}

set tall_y [expr {$core_middle - $tall_height / 2.0}]
set short_y [expr {$core_middle - $short_height / 2.0}]

# Origins go on the site and row grid of the core.
proc rmr_place { name x y orient } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set left [expr {[$core xMin] / double($dbu)}]
  set bottom [expr {[$core yMin] / double($dbu)}]
  set x [expr {$left + round(($x - $left) / 0.054) * 0.054}]
  set y [expr {$bottom + round(($y - $bottom) / 0.27) * 0.27}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  utl::info FLW 912 "placed $name at $x $y $orient"
}

# header store and override
rmr_place $header_low $header_low_x $tall_y MY
rmr_place $override $override_x $short_y R0
rmr_place $header_high $header_high_x $tall_y R0

# Node banks stack with their address pins meeting at the column's middle,
# because the next pointer goes from either bank to both addresses in one cycle.
rmr_place $node_bank0 $node_x [expr {$core_middle - $short_height}] MY
rmr_place $node_bank1 $node_x $core_middle R180
rmr_place $group_head $group_head_x $short_y R0

# Channels over the columns
# The SRAMs block M1 to M4, so every east-west net crosses a tall column in
# the channels above and below it. Those channels take no cells, so that
# all their tracks serve the crossing buses.
proc rmr_channel_blockage { x_min x_max y_min y_max } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  odb::dbBlockage_create $block [expr {round($x_min * $dbu)}] [expr {round($y_min * $dbu)}] \
    [expr {round($x_max * $dbu)}] [expr {round($y_max * $dbu)}]
}

foreach column_x [list $header_low_x $header_high_x $node_x] {
  rmr_channel_blockage $column_x [expr {$column_x + $wide_width}] $core_bottom $tall_y
  rmr_channel_blockage $column_x [expr {$column_x + $wide_width}] \
    [expr {$tall_y + $tall_height}] $core_top
}
