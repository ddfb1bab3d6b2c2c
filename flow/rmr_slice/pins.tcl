# Slice pin plan
# The pipe edge (rep_*) is west and every other pin is on the east (spine)
# edge, with clk at its middle. Mirroring about the vertical axis keeps
# every pin's height, so one plan serves R0 and MY copies alike.

source $::env(FLOW_DIR)/pin_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set west [expr {[$die xMin] / double($dbu)}]
set east [expr {[$die xMax] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set middle [expr {0.012 + round((($bottom + $top) / 2.0 - 0.012) / 0.048) * 0.048}]

# pipe edge, the bus in bit order with the handshake at its middle
set replica [rmr_bus rep_data]
set west_pins [concat [lrange $replica 0 151] [rmr_pin_list {rep_valid rep_credit}] [lrange $replica 152 end]]
rmr_place_pins $west_pins $west $bottom $top

# spine edge
# Every data pin of the spine sits below the SRAM shelf, by the input
# buffer and the units that answer the top. Above the shelf the edge
# reaches the rest of the slice only through the 16 um strip east of the
# group head, so it takes only rst, the error flags and scan. With the
# upper packet half above the shelf, global routing overflowed at the
# shelf's foot (slice run 10), and with the table read data and release
# lane there, around the whole shelf (slice run 11).
set shelf_height [[[ord::get_db] findMaster fakeram_256x64] getHeight]
set shelf_bottom [expr {$top - $shelf_height / double($dbu) - 1.0}]
rmr_side_pin clk $east $middle
set lower [concat \
  [rmr_pin_list {pkt_valid pkt_handle pkt_group pkt_port pkt_excl pkt_xid_en pkt_xid pkt_epoch}] \
  [rmr_bus pkt_hdr] \
  [rmr_pin_list {tbl_valid tbl_write tbl_table tbl_index tbl_wdata live_mask}] \
  [rmr_pin_list {tbl_done tbl_rdata rel_valid rel_epoch rel_handle pkt_credit}]]
set below_clk [expr {int(round([llength $lower] * ($middle - $bottom) / ($shelf_bottom - $bottom)))}]
rmr_place_pins [lrange $lower 0 [expr {$below_clk - 1}]] $east $bottom [expr {$middle - 0.5}]
rmr_place_pins [lrange $lower $below_clk end] $east [expr {$middle + 0.5}] $shelf_bottom
set upper [rmr_pin_list {err_parity err_walk rst scan_en scan_in scan_out}]
rmr_place_pins $upper $east [expr {$shelf_bottom + 1.0}] $top

rmr_check_pins
