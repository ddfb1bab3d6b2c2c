# Every supply net of the grid reaches every macro and tap, or the flow stops.
# Cells that are not fixed yet (ties from floorplan repair) are left out.

foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    check_power_grid -net [$net getName] -floorplanning
  }
}
