# Top macro placement: the four slices around the spine
# West slices are R0 with their pipe edge on the die's west edge, east slices
# are mirrored (MY) so that theirs faces east. The north-east slice stands
# 2 um clear of the corner keep-out, which leaves a narrower channel between
# the east slices than the 12 um of the west channel and the spine.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / $dbu}]
set die_top [expr {[$die yMax] / $dbu}]

set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rmr_slice" } {
    dict set slices [$inst getName] $inst
  }
}
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  if { ![dict exists $slices $name] } {
    utl::error FLW 940 "top macros: no slice $name"
  }
}
set master [[dict get $slices u_slice0] getMaster]
set slice_width [expr {[$master getWidth] / $dbu}]
set slice_height [expr {[$master getHeight] / $dbu}]

set bottom_margin 1.62
set spine_width 12.0
# The die is about 3:2, so what the slices and the spine leave of its width
# goes to the side strips, which hold the replica port buffers.
set side_margin [expr {($die_right - 2 * $slice_width - $spine_width) / 2.0}]
set west_channel 12.0
set keepout_size 40.0
set keepout_clearance 2.0

set west_x $side_margin
set east_x [expr {$side_margin + $slice_width + $spine_width}]
set south_y $bottom_margin
set north_west_y [expr {$bottom_margin + $slice_height + $west_channel}]
set north_east_y [expr {$die_top - $keepout_size - $keepout_clearance - $slice_height}]
if { $north_east_y < $south_y + $slice_height + 2.0 } {
  utl::error FLW 941 "top macros: the east slices are less than 2 um apart"
}
if { $east_x + $slice_width > $die_right - 2.0 } {
  utl::error FLW 942 "top macros: the die is too narrow for two slices and the spine"
}

proc rmr_place_slice { name x y orient } {
  set x [expr {round($x * 1000) / 1000.0}]
  set y [expr {round($y * 1000) / 1000.0}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  utl::info FLW 943 "placed $name at $x $y $orient"
}

rmr_place_slice u_slice0 $west_x $north_west_y R0
rmr_place_slice u_slice1 $west_x $south_y R0
rmr_place_slice u_slice3 $east_x $south_y MY

# place_macro puts the pins on tracks, which can move the north-east slice
# up into its clearance. It then steps down by whole M4 tracks.
rmr_place_slice u_slice2 $east_x $north_east_y MY
set north_east [dict get $slices u_slice2]
set limit [expr {round(($die_top - $keepout_size - $keepout_clearance) * $dbu)}]
set track [expr {round(0.048 * $dbu)}]
while { [[$north_east getBBox] yMax] > $limit } {
  lassign [$north_east getLocation] x y
  $north_east setPlacementStatus PLACED
  $north_east setLocation $x [expr {$y - $track}]
  $north_east setPlacementStatus LOCKED
}
utl::info FLW 944 "u_slice2 stands [expr {($limit - [[$north_east getBBox] yMax]) / $dbu}] um below its clearance line"

# spine channel mouth
# Every spine trunk passes where the west gap opens into the spine channel,
# and in top run 8 the table controller's cells filled that corner, where
# global routing overflowed. A soft blockage keeps global placement out of
# it. The spine tree's buffers, placed after it, may still stand there.
set margin [expr {round(6.0 * $dbu)}]
set mouth [odb::dbBlockage_create $block \
  [[[dict get $slices u_slice1] getBBox] xMax] \
  [expr {[[[dict get $slices u_slice1] getBBox] yMax] - $margin}] \
  [[[dict get $slices u_slice3] getBBox] xMin] \
  [expr {[[[dict get $slices u_slice0] getBBox] yMin] + $margin}]]
$mouth setSoft
