# Before the clock tree: clock wire estimate, SRAM clock pins off the tree

# The platform estimates clock wires at 51 ohm/um, a thin layer's value.
# Trees are routed on M4 and M5, so their nets take M5's resistance.
set_wire_rc -clock -layer M5

# The tree builder puts macros on a tree of their own, which clocks the SRAMs
# well ahead of the registers that talk to them. Their clock pins are taken
# off here and hung on the register tree after it is built.

set ::rmr_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match fakeram* [[$inst getMaster] getName]] } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    utl::error FLW 921 "[$inst getName] has no clock"
  }
  lappend ::rmr_sram_clocks [list $inst [$net getName]]
  $iterm disconnect
}
utl::info FLW 922 "[llength $::rmr_sram_clocks] SRAM clock pins taken off the tree"
