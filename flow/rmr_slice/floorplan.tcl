# Slice floorplan hook: scan flops, then the pin plan

source $::env(FLOW_DIR)/scan_swap.tcl
rmr_scan_swap scan_en

source $::env(FLOW_DIR)/rmr_slice/pins.tcl
