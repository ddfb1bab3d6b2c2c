# Box list of a database (die, core, macros, cells, pins) for flow/picture.py
read_db $::env(RMR_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(RMR_BOXES) w]

proc rmr_box { out kind box dbu } {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] \
    [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

rmr_box $out die [$block getDieArea] $dbu
rmr_box $out core [$block getCoreArea] $dbu
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    continue
  }
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [string match TAPCELL* [$master getName]] } {
    set kind tap
  } elseif { [string match SDF* [$master getName]] || [string match DFF* [$master getName]] } {
    set kind flop
  } else {
    set kind cell
  }
  rmr_box $out $kind [$inst getBBox] $dbu
}
foreach blockage [$block getBlockages] {
  rmr_box $out blockage [$blockage getBBox] $dbu
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      rmr_box $out pin $box $dbu
    }
  }
}
close $out
exit
