# Embroidery-RMR top constraints, in ps and fF
# RMR_MODE selects func, shift or flow. The flow mode is func with scan_en
# left free. Only ports and leaf pins are named, since sign-off reads the
# layout flat.
if {[info exists ::env(RMR_MODE)]} {
  set rmr_mode $::env(RMR_MODE)
} else {
  set rmr_mode func
}
if {$rmr_mode ni {func shift flow}} {
  error "RMR_MODE must be func, shift or flow, not $rmr_mode"
}

# clocks
if {$rmr_mode eq "shift"} {
  set clk_period 10000.0
} else {
  set clk_period 888.9
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000.0 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# test mode
# scan_en is a static test input: 0 in functional operation, 1 while the
# chains shift. The tester holds both resets inactive during shift.
if {$rmr_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$rmr_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports {rst_n presetn}]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The slices' timing views hold one delay for each arc, taken from the
# slice's latest paths without derates (write_timing_model), so a view read
# with the 5% early derate above gives hold at the slice pins up to about
# 25 ps better than flat timing. Measured on slice run 29 after its ECO, on
# every slice pin (Integration notes, Derates on the slice views at the
# top): an output's early arrival is 0.954 of its view's delay times 0.95 at
# SS and 0.960 at FF, so the views' arcs take 0.90 early; flat timing's hold
# requirement at a spine or table input is up to 1.113 times its view's
# hold check at SS and 1.090 at FF, so the checks take 1.09 early: hold into
# the slices binds at FF, while at SS it keeps over 100 ps (flat timing of
# top run 18), and 1.12 had put 3,810 hold buffers into the top at its tree
# (top run 19). Setup is left as the views give it. Flat timing reads no
# view, and no derate here.
set rmr_slice_views [get_lib_cells -quiet */rmr_slice]
if {[llength $rmr_slice_views]} {
  set_timing_derate -early -cell_delay 0.90 $rmr_slice_views
  set_timing_derate -early -cell_check 1.09 $rmr_slice_views
}

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Shift times every port at 3 ns, as the tester drives and samples them.
set shift [expr {$rmr_mode eq "shift"}]

# clk and pclk crossings
# The APB table handshake is a four-phase request and acknowledge through
# two-stage synchronizers, with the command and read data held stable from
# request to acknowledge. Each crossing is bounded at one clk period so that
# the held data settles before the synchronized strobe can use it. Hold is
# not checked across the crossing, as the synchronizers resolve it.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# asynchronous resets
# rst_n and presetn reach only the first stages of their synchronizers.
# Their paths are bounded at one clk period, and hold is left to the
# synchronizers' second stage.
if {$rmr_mode ne "shift"} {
  set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_n presetn}]
  set_false_path -hold -from [get_ports {rst_n presetn}]
}

# queue manager link
set_input_delay {*}$main -max [expr {$shift ? 3000 : 450}] [get_ports {qm_valid qm_desc* qm_hdr*}]
set_input_delay {*}$main -min 0 [get_ports {qm_valid qm_desc* qm_hdr*}]
set_output_delay {*}$main -max [expr {$shift ? 3000 : 450}] [get_ports qm_ready]
set_output_delay {*}$main -min 0 [get_ports qm_ready]

# release lanes
set_output_delay {*}$main -max [expr {$shift ? 3000 : 450}] [get_ports rel_*]
set_output_delay {*}$main -min 0 [get_ports rel_*]

# replica links to the adjacent parsers
set replica_outputs [get_ports {rep*_valid rep*_data*}]
set replica_inputs [get_ports rep*_credit]
set_input_delay {*}$main -max [expr {$shift ? 3000 : 360}] $replica_inputs
set_input_delay {*}$main -min 0 $replica_inputs
set_output_delay {*}$main -max [expr {$shift ? 3000 : 360}] $replica_outputs
set_output_delay {*}$main -min 0 $replica_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb -max [expr {$shift ? 3000 : 4000}] $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max [expr {$shift ? 3000 : 4000}] $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan ports
# Chains 0 to 18 run on clk and chain 19 on pclk. Shift times them at 3 ns.
# In the functional modes scan_in never reaches a flop's data, and a budget
# only keeps these ports constrained. The specification's rule for ports
# without a budget of their own asks for at least 300 ps. Chains 0 to 15
# cross the top between the north edge and a slice's spine pin, so this
# budget, the wire and the slice's own budget share one period: with half a
# clk period here and 300 ps in the slice, only 120 ps was left for up to
# 250 um of wire (top run 4), and with 300 ps at both levels the wire took up
# to 257 ps at SS and flat setup missed by 41.6 ps (flat timing, top run 16).
# A budget of 150 ps here failed that rule.
set scan_budget [expr {$shift ? 3000 : 300}]
set main_scan_inputs [get_ports scan_en]
set main_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend main_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend main_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set apb_scan_inputs [get_ports {scan_in[19]}]
set apb_scan_outputs [get_ports {scan_out[19]}]
set_input_delay {*}$main -max $scan_budget $main_scan_inputs
set_input_delay {*}$main -min 0 $main_scan_inputs
set_output_delay {*}$main -max $scan_budget $main_scan_outputs
set_output_delay {*}$main -min 0 $main_scan_outputs
set_input_delay {*}$apb -max 3000 $apb_scan_inputs
set_input_delay {*}$apb -min 0 $apb_scan_inputs
set_output_delay {*}$apb -max 3000 $apb_scan_outputs
set_output_delay {*}$apb -min 0 $apb_scan_outputs

# scan_en into pclk's registers, flow mode only
# The flow mode leaves scan_en free so that repair sees the shift paths, and
# its input delay counts from clk. Its paths into pclk's scan flops would
# then be timed as a clk to pclk crossing, with clk's latency on the launch
# side alone, which no tester timing has. Both sign-off modes hold scan_en
# constant, so this exception never reaches sign-off.
if {$rmr_mode eq "flow"} {
  set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
}

# scan_en into clk's registers, flow mode only
# As in the slice, scan_en's own setup at the functional period means
# nothing in the flow mode: it is static in both signed-off modes, and the
# shift mode times it at 10 ns. Timed there, it was the top's worst setup
# endpoint through its repairs (u_spine/u_data_gate/u_icg/SE, -26.0 ps in
# the report of the repair at global routing of top run 19b, which works to
# a 20 ps setup margin). Hold stays checked, so that the shift paths still
# get hold repair.
if {$rmr_mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks clk]
}
