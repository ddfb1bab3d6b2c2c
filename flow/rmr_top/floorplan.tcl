# Top floorplan hook: scan flops and the corner keep-out

source $::env(FLOW_DIR)/scan_swap.tcl
rmr_scan_swap scan_en

# keep-out
# The chip's thermal and process monitor takes the north-east corner. No cell
# is placed there and no wire from M1 to M7 crosses it; M8 and M9 may.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout_size [expr {round(40.0 * $dbu)}]
set x1 [expr {[$die xMax] - $keepout_size}]
set y1 [expr {[$die yMax] - $keepout_size}]
set x2 [$die xMax]
set y2 [$die yMax]
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
}

# Rows stop short of the keep-out, so that no tap or filler lands in it.
set halo [expr {round(1.08 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $y1 || [$box xMax] <= $x1 - $halo } {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($x1 - $halo - $origin_x) / $spacing}]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
  }
}
