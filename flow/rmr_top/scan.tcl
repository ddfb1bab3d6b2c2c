# Top scan chains: three on clk and one on pclk, between the north edge's
# scan ports. The slices' own chains use scan_in[15:0] and scan_out[15:0].

source $::env(FLOW_DIR)/scan_stitch.tcl

set plan_file $::env(RESULTS_DIR)/scan_chains.txt
file delete $plan_file

# Chains start at the north edge, where their ports are, and run south.
set core [[ord::get_db_block] getCoreArea]
rmr_scan_stitch clk {scan_in[16] scan_in[17] scan_in[18]} \
  {scan_out[16] scan_out[17] scan_out[18]} 10800 [$core yMax] $plan_file
rmr_scan_stitch pclk {scan_in[19]} {scan_out[19]} 10800 [$core yMax] $plan_file

# port buffers, scan buffers and their supplies
global_connect
