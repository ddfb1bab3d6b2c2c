# Slice scan chains: four on clk, between the spine edge's scan ports

source $::env(FLOW_DIR)/scan_stitch.tcl

set plan_file $::env(RESULTS_DIR)/scan_chains.txt
file delete $plan_file
set core [[ord::get_db_block] getCoreArea]
rmr_scan_stitch clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} 5400 [$core yMin] $plan_file

# new buffers and their supplies
global_connect
