# Embroidery-RMR slice constraints, in ps and fF
# RMR_MODE selects func, shift or flow. The flow mode is func with scan_en
# left free, so that placement and repair also see the scan paths.
if {[info exists ::env(RMR_MODE)]} {
  set rmr_mode $::env(RMR_MODE)
} else {
  set rmr_mode func
}
if {$rmr_mode ni {func shift flow}} {
  error "RMR_MODE must be func, shift or flow, not $rmr_mode"
}

# clk
if {$rmr_mode eq "shift"} {
  set clk_period 10000.0
} else {
  set clk_period 888.9
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test mode
# scan_en is a static test input: 0 in functional operation, 1 while the
# chains shift, as the tester drives it.
if {$rmr_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$rmr_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  # The flow mode leaves scan_en free so that shift paths get hold repair.
  # Its own setup at the functional period means nothing, since it is static
  # in both signed-off modes, and the shift mode times it at 10 ns.
  set_false_path -setup -from [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram macros have a typical view only, so they take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# port electrical
# The top drives every slice input from a buffer and loads every output with
# a buffer and a spine or edge wire. Views for the top are written with
# RMR_ABSTRACT set and no driving cell, since the timing model would count
# the driver into every arc and the top times its own drivers.
if {!([info exists ::env(RMR_ABSTRACT)] && $::env(RMR_ABSTRACT))} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# spine edge
# The slice registers every spine input but rst at its pins, so the top's
# spine register has 600 ps to a slice pin and the slice keeps 289 ps for
# the input buffer, its wire to the pin register, setup, uncertainty and the
# register's distance from the mean clock. The spine registers are clocked
# with the slices' registers, and the top holds its earliest arrival at a
# slice pin 40 ps after that clock at FF, once for all four slices at the
# spine's drivers. The other -max budgets come from flat timing of top run
# 16 (after its ECO) on slice run 22e at SS, each with a margin
# (Implementation flow, Constraints and modes): rst arrived at 338 ps, and
# the release lanes left 430 ps to the top. The outputs keep a -min of 0:
# the top captured the table and release outputs up to 26 ps early at FF,
# where flat hold still passed by 17 ps. With a -min of -30 ps there, the
# hold repair at global route found 1,114 endpoints (slice run 25: 749),
# and its 1,774 buffers overflowed (slice run 26). Flat timing checks them.
set spine_registered [get_ports {pkt_valid pkt_handle* pkt_group* pkt_port* pkt_excl pkt_xid* pkt_epoch pkt_hdr*
  tbl_valid tbl_write tbl_table* tbl_index* tbl_wdata* live_mask*}]
set spine_outputs [get_ports {pkt_credit tbl_done tbl_rdata* err_*}]
set release_outputs [get_ports rel_*]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
if {$rmr_mode eq "shift"} {
  # the top's 3 ns shift budget at its ports, plus its wire to the slice
  set registered_budget 4000
  set reset_budget 4000
  set output_budget 4000
  set release_budget 4000
  set scan_budget 4000
} else {
  set registered_budget 600
  set reset_budget 360
  set output_budget 300
  set release_budget 460
  set scan_budget 440
}
set spine_min 40
set_input_delay {*}$outside -max $registered_budget $spine_registered
set_input_delay {*}$outside -min $spine_min $spine_registered
set_input_delay {*}$outside -max $reset_budget [get_ports rst]
set_input_delay {*}$outside -min $spine_min [get_ports rst]
set_output_delay {*}$outside -max $output_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
set_output_delay {*}$outside -max $release_budget $release_outputs
set_output_delay {*}$outside -min 0 $release_outputs

# scan ports
# They share the spine edge and its wires. In the functional modes scan_in
# reaches only the scan flops' SI pins and a budget only keeps them
# constrained. The top gives its scan ports 300 ps there, the least that the
# specification's rule for ports without a budget allows, and its wire to a
# slice pin took up to 257 ps at SS (flat timing, top run 16): the scan
# inputs arrived at up to 557 ps and the outputs needed up to 554 ps
# outside. The slice takes 440 ps: its scan paths had 233 ps of slack and
# more at 300 ps on slice run 22e, and would keep 93 ps. The rest is open
# (Implementation flow, Constraints and modes).
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# pipe edge
# The replica link leaves through the top's port buffer a few um away, so
# the slice takes the top's 360 ps and 80 ps for that buffer and its wire:
# flat timing of top run 16 on slice run 22e had rep_credit at 403 ps and
# the replica outputs needing 398 ps outside.
set pipe_inputs [get_ports rep_credit]
set pipe_outputs [get_ports {rep_valid rep_data*}]
if {$rmr_mode eq "shift"} {
  set pipe_budget 4000
} else {
  set pipe_budget 440
}
set_input_delay {*}$outside -max $pipe_budget $pipe_inputs
set_input_delay {*}$outside -min 0 $pipe_inputs
set_output_delay {*}$outside -max $pipe_budget $pipe_outputs
set_output_delay {*}$outside -min 0 $pipe_outputs
