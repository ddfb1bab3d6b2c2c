# Flat timing of rmr_top with its four slices, one mode and one corner per sta session
# Run by scripts/flat_timing.sh, which passes everything through FLAT_* variables.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set root $::env(FLAT_ROOT)
file mkdir $out_dir
set facts [open $out_dir/figures.tsv w]

proc fact {args} {
  puts $::facts [join $args "\t"]
  flush $::facts
}

proc stop {message} {
  fact error $message
  puts stderr "flat_timing: $message"
  exit 1
}

fact mode $mode
fact corner $corner

# inputs
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_spef $::env(FLAT_SLICE_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set with_parasitics [expr {!$::env(FLAT_NO_PARASITICS)}]
foreach file [list $slice_netlist $top_netlist] {
  if {![file readable $file]} { stop "netlist $file is missing" }
}
if {$with_parasitics} {
  foreach file [list $slice_spef $top_spef] {
    if {![file readable $file]} { stop "SPEF $file is missing" }
  }
}
fact input slice_netlist $slice_netlist
fact input top_netlist $top_netlist
fact input slice_spef [expr {$with_parasitics ? $slice_spef : "none"}]
fact input top_spef [expr {$with_parasitics ? $top_spef : "none"}]

# libraries
# The kit's NLDM lists for all three Vt flavours, as the flow's corner lists
# give them, and the SRAMs' typical-only views.
set library_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
switch $corner {
  SS - FF - TT {}
  default { stop "corner must be SS, FF or TT, not $corner" }
}
set libraries {}
foreach vt {L R SL} {
  lappend libraries \
    asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib \
    asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
}
lappend libraries fakeram_256x128.lib fakeram_256x64.lib fakeram7_256x32.lib
foreach library $libraries {
  if {![file readable $library_dir/$library]} { stop "Liberty $library_dir/$library is missing" }
  read_liberty $library_dir/$library
}

# netlists
read_verilog $slice_netlist
read_verilog $top_netlist
link_design rmr_top

set slices [get_cells -filter "ref_name == rmr_slice" *]
set slice_names [lsort [lmap slice $slices { get_full_name $slice }]]
if {$slice_names ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  stop "the top holds slices {$slice_names}, not u_slice0 to u_slice3"
}
foreach slice $slices {
  if {![get_property $slice is_hierarchical]} {
    stop "[get_full_name $slice] is a black box: the slice netlist does not define rmr_slice"
  }
}

# Every cell must have a timing model, except the kit's physical-only cells.
set physical_only {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}
set masters {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  dict incr masters [get_property $cell ref_name]
}
foreach {master count} $masters {
  if {[llength [get_lib_cells -quiet */$master]]} continue
  set allowed 0
  foreach pattern $physical_only { if {[string match $pattern $master]} { set allowed 1 } }
  if {!$allowed} { stop "$count instances of $master have no Liberty" }
  fact physical_only $master $count
}

# parasitics
# Each level's SPEF must name its own design, so a file of the wrong level
# fails here instead of leaving nets unannotated.
proc spef_design {file} {
  set channel [open $file r]
  set design ""
  set divider ""
  for {set line 0} {$line < 40 && [gets $channel text] >= 0} {incr line} {
    regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> design
    regexp {^\*DIVIDER\s+(\S+)} $text -> divider
  }
  close $channel
  if {$divider eq ""} { stop "$file has no *DIVIDER line" }
  return [list $design $divider]
}

# A SPEF read cleanly gives no warning. Nets or pins that it can't find mean
# a SPEF of another netlist, which would leave wrong wires in place.
proc read_level_spef {file args} {
  sta::redirect_string_begin
  set failed [catch { read_spef {*}$args $file } error]
  set messages [sta::redirect_string_end]
  if {$failed} { stop "reading $file $args: $error" }
  set warnings [lsearch -all -inline -regexp [split $messages \n] {^(Warning|Error)}]
  if {[llength $warnings]} {
    stop "[llength $warnings] warnings reading $file $args, first: [lindex $warnings 0]"
  }
}

proc read_parasitics {} {
  global slice_spef top_spef slice_names
  lassign [spef_design $top_spef] design divider
  if {$design ne "rmr_top"} { stop "$top_spef is the SPEF of '$design', not of rmr_top" }
  sta::set_path_divider $divider
  read_level_spef $top_spef
  lassign [spef_design $slice_spef] design divider
  if {$design ne "rmr_slice"} { stop "$slice_spef is the SPEF of '$design', not of rmr_slice" }
  sta::set_path_divider $divider
  foreach slice $slice_names { read_level_spef $slice_spef -path $slice }
  sta::set_path_divider /
}

if {$with_parasitics} {
  read_parasitics
}

# constraints
# The top's SDC in the requested mode, against the built tree. Its port
# budgets count from the mean clock arrival over every register of both levels.
set ::env(RMR_MODE) $mode
set ::clock_tree_built 1
cd $root
read_sdc constraints/rmr_top.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The slices' SRAMs have a typical view only and take a 10% derate, as in the
# slice's own SDC, which the top's SDC does not repeat.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# loads on the net of a pin or port, across the hierarchy
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set port [get_ports -quiet $name]
    if {![llength $port]} { stop "unannotated driver $name is not in the netlist" }
    set pin [sta::get_port_pin $port]
  }
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr count }
  }
  $pins finish
  return $count
}

# The SDC's set_load reaches a net's reduced model only once the SPEF is read again.
if {$with_parasitics} {
  read_parasitics
  report_parasitic_annotation -report_unannotated > $out_dir/unannotated.txt
  set unannotated 0
  set section ""
  set channel [open $out_dir/unannotated.txt r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} continue
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    # A driver whose net has no load (a spare SRAM bit, a tree's dummy load) has no wire to extract.
    if {[load_count $name]} {
      incr unannotated
      fact unannotated $section $name
    }
  }
  close $channel
  if {$section eq ""} { stop "report_parasitic_annotation gave no count" }
  fact unannotated_loaded_nets $unannotated
}

# slack
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  fact slack $check [format %.1f $worst] [format %.1f $total]
}
report_worst_slack -max -digits 1 > $out_dir/worst_slack.txt
report_worst_slack -min -digits 1 >> $out_dir/worst_slack.txt
report_tns -max -digits 1 >> $out_dir/worst_slack.txt
report_tns -min -digits 1 >> $out_dir/worst_slack.txt

# clock arrival
# Mean latency of the rising edge at each level's registers, midway between
# early and late, as the port budgets count it. SRAMs are left out, as in the
# sign-off's own mean. The slack above has run the search that this reads.
proc clock_pin_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "*clk ^*" [$path tag]]} { lappend times [sta::time_sta_ui [$path arrival]] }
    }
    $paths finish
  }
  if {![llength $times]} { return "" }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

set latency_sum {}
set latency_count {}
foreach pin [all_registers -clock_pins -clock clk] {
  set instance [sta::Pin_instance $pin]
  if {[string match fakeram* [get_property $instance ref_name]]} continue
  set level top
  regexp {^(u_slice\d+)/} [get_full_name $pin] -> level
  set time [clock_pin_latency $pin]
  if {$time eq ""} continue
  dict incr latency_count $level
  dict set latency_sum $level [expr {[dict exists $latency_sum $level] ? [dict get $latency_sum $level] + $time : $time}]
}
foreach level [concat top $slice_names] {
  if {![dict exists $latency_count $level]} { stop "no clk register latency found in $level" }
  set latency($level) [expr {[dict get $latency_sum $level] / [dict get $latency_count $level]}]
  fact latency $level [format %.1f $latency($level)] [dict get $latency_count $level]
}
fact latency flat_mean [format %.1f [mean_clock_arrival clk]]

# worst path of each kind
# A path belongs to a kind by where its pins lie: top to slice, slice to top,
# inside one slice, inside the top. Paths that enter and leave a slice count
# under the slice they start or end in.
set slice_inputs {}
set slice_outputs {}
foreach slice $slice_names {
  foreach pin [get_pins $slice/*] {
    if {[get_full_name $pin] eq "$slice/clk"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend slice_inputs $pin
    } else {
      lappend slice_outputs $pin
    }
  }
}

proc level_of {pin} {
  set level top
  regexp {^(u_slice\d+)/} [get_full_name $pin] -> level
  return $level
}

# pins of the data path, endpoint first, without the launch clock's tree
proc data_pins {path_end} {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set pins [$path pins]
  return [lrange $pins 0 [lsearch -exact $pins $start]]
}

proc path_levels {path_end} {
  return [lsort -unique [lmap pin [data_pins $path_end] { level_of $pin }]]
}

# Slack, start, end and report of a path. The timer frees its path ends at
# the next search, so everything is taken from them at once.
proc path_record {path_end} {
  sta::redirect_string_begin
  sta::set_report_path_format full_clock_expanded
  sta::report_path_end $path_end
  set text [sta::redirect_string_end]
  set start [get_full_name [lindex [data_pins $path_end] end]]
  return [list [sta::time_sta_ui [$path_end slack]] $start [get_full_name [$path_end pin]] $text]
}

proc report_kind {check kind records} {
  if {![llength $records]} {
    fact path $check $kind none
    return
  }
  lassign [lindex [lsort -real -index 0 $records] 0] slack start end text
  fact path $check $kind [format %.1f $slack] $start $end
  set channel [open $::out_dir/paths_$check.txt a]
  puts $channel "==== $kind\n$text"
  close $channel
}

set top_cells [get_cells -filter "ref_name != rmr_slice" *]
set top_points [concat $top_cells [get_ports *]]
foreach {check side} {setup max hold min} {
  file delete $out_dir/paths_$check.txt
  foreach {kind pins} [list top_to_slice $slice_inputs slice_to_top $slice_outputs] {
    set records [lmap path_end [find_timing_paths -through $pins -path_delay $side] { path_record $path_end }]
    report_kind $check $kind $records
  }

  set records {}
  foreach slice $slice_names {
    set cells [get_cells $slice/*]
    foreach path_end [find_timing_paths -from $cells -to $cells -path_delay $side -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
      if {[path_levels $path_end] eq $slice} { lappend records [path_record $path_end]; break }
    }
  }
  report_kind $check inside_slice $records

  set records {}
  foreach path_end [find_timing_paths -from $top_points -to $top_points -path_delay $side -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    if {[path_levels $path_end] eq "top"} { lappend records [path_record $path_end]; break }
  }
  report_kind $check inside_top $records
}

# slice ports
# At an input, the latest and earliest arrival at the cells that the port
# feeds inside the slice, less that slice's mean clock latency: the input
# delay that the slice's own SDC would need. At an output, the earliest
# required time at the slice's driver turned into the output delay it
# stands for: period + latency - setup uncertainty - required, and for hold
# latency + hold uncertainty - required.
set port_groups {
  pkt {pkt_*} tbl {tbl_*} live_mask {live_mask*} rst {rst} rel {rel_*}
  err {err_*} rep {rep_*} scan {scan_*}
}
set setup_uncertainty 25.0
set hold_uncertainty 8.0
set period [get_property [get_clocks clk] period]

# A pin property in ps, or nothing where no path is timed.
proc timed {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
  return $value
}

# leaf pins inside the slice on the net of a slice port
proc inner_pins {port direction} {
  set slice [get_full_name [sta::Pin_instance $port]]
  set found {}
  set pins [$port connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_leaf] || [get_property $pin direction] ne $direction} continue
    if {[string first $slice/ [get_full_name $pin]] == 0} { lappend found $pin }
  }
  $pins finish
  return $found
}

foreach slice $slice_names {
  set grouped {}
  foreach pin [concat $slice_inputs $slice_outputs] {
    if {[level_of $pin] ne $slice} continue
    set port [sta::Pin_port_name $pin]
    set group ""
    foreach {name pattern} $port_groups {
      if {$group eq "" && [string match $pattern $port]} { set group $name }
    }
    if {$group eq ""} { stop "slice port $port is in no port group" }
    dict lappend grouped "$group [get_property $pin direction]" $pin
  }
  foreach {group pattern} $port_groups {
    foreach direction {input output} {
      if {![dict exists $grouped "$group $direction"]} continue
      set late ""; set early ""; set late_pin ""; set early_pin ""
      set timed_pins 0; set total 0
      foreach pin [dict get $grouped "$group $direction"] {
        incr total
        set counted 0
        foreach end [inner_pins $pin $direction] {
          set taken ""
          set kept ""
          foreach edge {rise fall} {
            set latest [timed $end arrival_max_$edge]
            set earliest [timed $end arrival_min_$edge]
            if {$direction eq "input"} {
              if {$latest eq "" || $earliest eq ""} continue
              set late_time [expr {$latest - $latency($slice)}]
              set early_time [expr {$earliest - $latency($slice)}]
            } else {
              set setup_slack [timed $end slack_max_$edge]
              set hold_slack [timed $end slack_min_$edge]
              if {$latest eq "" || $earliest eq "" || $setup_slack eq "" || $hold_slack eq ""} continue
              set late_time [expr {$period + $latency($slice) - $setup_uncertainty - ($latest + $setup_slack)}]
              set early_time [expr {$latency($slice) + $hold_uncertainty - ($earliest - $hold_slack)}]
            }
            if {$taken eq "" || $late_time > $taken} { set taken $late_time }
            if {$kept eq "" || $early_time < $kept} { set kept $early_time }
          }
          if {$taken eq ""} continue
          if {$late eq "" || $taken > $late} { set late $taken; set late_pin [get_full_name $end] }
          if {$early eq "" || $kept < $early} { set early $kept; set early_pin [get_full_name $end] }
          set counted 1
        }
        incr timed_pins $counted
      }
      if {$late eq ""} {
        fact port $group $slice $direction none none $timed_pins $total
      } else {
        fact port $group $slice $direction [format %.1f $late] [format %.1f $early] $timed_pins $total $late_pin $early_pin
      }
    }
  }
}

fact done
close $facts
exit 0
