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
# The header splits between the lower and upper halves so that its bits
# reach the header store through the channels below and above it.
rmr_side_pin clk $east $middle
set header [rmr_bus pkt_hdr]
set lower [concat [lrange $header 0 119] \
  [rmr_pin_list {tbl_wdata tbl_index tbl_table tbl_write tbl_valid tbl_done tbl_rdata}] \
  [rmr_pin_list {err_parity err_walk live_mask rel_valid rel_epoch rel_handle pkt_credit}] \
  [rmr_pin_list {rst scan_en scan_in scan_out}]]
set upper [concat \
  [rmr_pin_list {pkt_valid pkt_handle pkt_group pkt_port pkt_excl pkt_xid_en pkt_xid pkt_epoch}] \
  [lrange $header 120 end]]
rmr_place_pins $lower $east $bottom [expr {$middle - 0.5}]
rmr_place_pins $upper $east [expr {$middle + 0.5}] $top

rmr_check_pins
