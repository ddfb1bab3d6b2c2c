# Flat timing of rmr_top with its four slices, one mode and one corner per sta session
# Run by scripts/flat_timing.sh, which passes everything through FLAT_* variables.
# FLAT_VIEW flat times both levels together, abstract times the top on the
# slice's Liberty view, and slice times the slice alone on its own SDC.

set view flat
if {[info exists ::env(FLAT_VIEW)]} { set view $::env(FLAT_VIEW) }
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

if {$view ni {flat abstract slice}} { stop "FLAT_VIEW must be flat, abstract or slice, not $view" }
fact view $view
fact mode $mode
fact corner $corner

# inputs
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_spef $::env(FLAT_SLICE_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_liberty [expr {[info exists ::env(FLAT_SLICE_LIBERTY)] ? $::env(FLAT_SLICE_LIBERTY) : ""}]
set with_parasitics [expr {!$::env(FLAT_NO_PARASITICS)}]
set inputs [dict create \
  flat [list slice_netlist top_netlist slice_spef top_spef] \
  abstract [list top_netlist top_spef slice_liberty] \
  slice [list slice_netlist slice_spef]]
foreach name [dict get $inputs $view] {
  set file [set $name]
  if {[string match *_spef $name] && !$with_parasitics} {
    fact input $name none
    continue
  }
  if {$file eq "" || ![file readable $file]} { stop "$name '$file' is missing" }
  fact input $name $file
}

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
if {$view eq "abstract"} {
  read_liberty $slice_liberty
}

# netlists
if {$view ne "abstract"} { read_verilog $slice_netlist }
if {$view ne "slice"} { read_verilog $top_netlist }
link_design [expr {$view eq "slice" ? "rmr_slice" : "rmr_top"}]

set slice_names {}
if {$view ne "slice"} {
  set slices [get_cells -filter "ref_name == rmr_slice" *]
  set slice_names [lsort [lmap slice $slices { get_full_name $slice }]]
  if {$slice_names ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
    stop "the top holds slices {$slice_names}, not u_slice0 to u_slice3"
  }
  foreach slice $slices {
    set hierarchical [get_property $slice is_hierarchical]
    if {$view eq "flat" && !$hierarchical} {
      stop "[get_full_name $slice] is a black box: the slice netlist does not define rmr_slice"
    }
    if {$view eq "abstract" && $hierarchical} {
      stop "[get_full_name $slice] is a netlist, not the Liberty view"
    }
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

# Sign-off writes its SPEF with a "|" divider, so a "/" in it is part of a
# flat instance or net name. sta holds such names as the Verilog reader
# escaped them ("u_header_lo\/u_ram"), which a changed path divider does not
# match, so these files are read from a copy in "/" notation instead.
set slash_copies {}
proc slash_spef {file divider} {
  global slash_copies out_dir
  if {$divider eq "/"} { return $file }
  if {$divider ne "|"} { stop "$file has the divider '$divider', which is neither / nor |" }
  if {[dict exists $slash_copies $file]} { return [dict get $slash_copies $file] }
  set copy $out_dir/slash_[dict size $slash_copies].spef
  set input [open $file r]
  set text [read $input]
  close $input
  set output [open $copy w]
  puts -nonewline $output [string map [list "\\/" "\\/" "\\|" "|" "|" "/" "/" "\\/"] $text]
  close $output
  dict set slash_copies $file $copy
  return $copy
}

proc read_parasitics {} {
  global view slice_spef top_spef slice_names
  if {$view ne "slice"} {
    lassign [spef_design $top_spef] design divider
    if {$design ne "rmr_top"} { stop "$top_spef is the SPEF of '$design', not of rmr_top" }
    read_level_spef [slash_spef $top_spef $divider]
  }
  if {$view ne "abstract"} {
    lassign [spef_design $slice_spef] design divider
    if {$design ne "rmr_slice"} { stop "$slice_spef is the SPEF of '$design', not of rmr_slice" }
    set file [slash_spef $slice_spef $divider]
    if {$view eq "slice"} {
      read_level_spef $file
    } else {
      foreach slice $slice_names { read_level_spef $file -path $slice }
    }
  }
}

if {$with_parasitics} {
  read_parasitics
}

# constraints
# Each level's SDC in the requested mode, against the built tree. In the flat
# view the top's port budgets count from the mean clock arrival over every
# register of both levels.
set ::env(RMR_MODE) $mode
unset -nocomplain ::env(RMR_ABSTRACT)
set ::clock_tree_built 1
cd $root
if {$view eq "slice"} {
  read_sdc constraints/rmr_slice.sdc
  write_sdc -digits 3 $out_dir/constraints.sdc
} else {
  read_sdc constraints/rmr_top.sdc
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The slices' SRAMs have a typical view only and take a 10% derate, as in the
# slice's own SDC, which the top's SDC does not repeat.
if {$view eq "flat"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
}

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
# Mean latency of the active edge at each level's registers, midway between
# early and late, by the SDC helper's own measure. SRAMs and the slice's
# Liberty view are left out, as the sign-off leaves out macros.
proc level_of {pin} {
  set level [expr {$::view eq "slice" ? "slice" : "top"}]
  regexp {^(u_slice\d+)/} [get_full_name $pin] -> level
  return $level
}

set skip [lmap cell [get_lib_cells */fakeram*] { $cell name }]
lappend skip rmr_slice
set registers [::clock_arrival::latencies $skip]
if {![dict exists $registers clk]} { stop "no register on clk has a propagated latency" }
set latency_sum {}
set latency_count {}
dict for {pin corners} [dict get $registers clk] {
  if {[dict size $corners] != 1} { stop "[get_full_name $pin] has latencies at corners {[dict keys $corners]}" }
  set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
  set level [level_of $pin]
  dict incr latency_count $level
  dict set latency_sum $level [expr {[dict exists $latency_sum $level] ? [dict get $latency_sum $level] + $time : $time}]
}
set levels [expr {$view eq "slice" ? "slice" : [concat top [expr {$view eq "flat" ? $slice_names : ""}]]}]
foreach level $levels {
  if {![dict exists $latency_count $level]} { stop "no clk register latency found in $level" }
  set latency($level) [expr {[dict get $latency_sum $level] / [dict get $latency_count $level]}]
  fact latency $level [format %.1f $latency($level)] [dict get $latency_count $level]
}
fact latency session_mean [format %.1f [mean_clock_arrival clk]]

# The slice's budgets count from the register that its SDC chose as nearest
# the mean. sta applies them from that register's late arrival for setup and
# its early arrival for hold, so both are recorded.
if {$view eq "slice"} {
  foreach key [array names ::clock_arrival::chosen clk,*] {
    set pin $::clock_arrival::chosen($key)
    foreach side {min max} {
      dict for {edge time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
        if {[lindex $edge 0] ne "clk" || [lindex $edge 2] ne "rise"} continue
        fact reference $side [format %.1f [sta::time_sta_ui $time]] [get_full_name $pin]
      }
    }
  }
}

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

if {$view eq "flat"} {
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
}

# slice interfaces
# A slice port is timed at the leaf pins behind it: the cells that an input
# feeds inside the slice and the cell that drives an output, since the
# hierarchical pin itself has no timing. The abstract has no such cells, so
# its own pins are used. Each pin's arrival, required time and slack go to
# pins.tsv, and each interface's worst slack and path to the figures.
set interfaces {
  pkt input {pkt_*}
  table_in input {tbl_* live_mask*}
  rst input {rst}
  rep_credit input {rep_credit}
  scan_in input {scan_in*}
  scan_en input {scan_en}
  pkt_credit output {pkt_credit}
  table_out output {tbl_*}
  err output {err_*}
  rel output {rel_*}
  rep output {rep_*}
  scan_out output {scan_out*}
}

# A pin property in ps, or nothing where no path is timed.
proc timed {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
  return $value
}

proc later {a b} { expr {$a eq "" ? $b : max($a, $b)} }
proc earlier {a b} { expr {$a eq "" ? $b : min($a, $b)} }

# latest and earliest arrival, earliest setup and latest hold required time,
# worst setup and hold slack, over both edges
proc pin_record {pin} {
  lassign {} late early required_late required_early setup hold
  foreach edge {rise fall} {
    set arrival_max [timed $pin arrival_max_$edge]
    set arrival_min [timed $pin arrival_min_$edge]
    set slack_max [timed $pin slack_max_$edge]
    set slack_min [timed $pin slack_min_$edge]
    if {$arrival_max ne ""} { set late [later $late $arrival_max] }
    if {$arrival_min ne ""} { set early [earlier $early $arrival_min] }
    if {$arrival_max ne "" && $slack_max ne ""} {
      set required_late [earlier $required_late [expr {$arrival_max + $slack_max}]]
      set setup [earlier $setup $slack_max]
    }
    if {$arrival_min ne "" && $slack_min ne ""} {
      set required_early [later $required_early [expr {$arrival_min - $slack_min}]]
      set hold [earlier $hold $slack_min]
    }
  }
  if {$late eq "" && $early eq ""} { return "" }
  return [lmap value [list $late $early $required_late $required_early $setup $hold] {
    expr {$value eq "" ? "none" : [format %.1f $value]}
  }]
}

# leaf pins of one direction on the net of a boundary pin, inside the copy
proc inner_pins {pin direction prefix} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_leaf] || [get_property $other direction] ne $direction} continue
    if {$prefix eq "" || [string first $prefix [get_full_name $other]] == 0} { lappend found $other }
  }
  $pins finish
  return $found
}

# slack, start and end of the worst path through a pin, or to it where the pin is an endpoint
proc worst_path {pin side} {
  set ends [find_timing_paths -through $pin -path_delay $side]
  if {![llength $ends]} { set ends [find_timing_paths -to $pin -path_delay $side] }
  if {![llength $ends]} { return {none none none} }
  set end [lindex $ends 0]
  return [list [format %.1f [sta::time_sta_ui [$end slack]]] [get_full_name [lindex [data_pins $end] end]] [get_full_name [$end pin]]]
}

set copies [expr {$view eq "slice" ? "slice" : $slice_names}]
set pin_file [open $out_dir/pins.tsv w]
foreach copy $copies {
  if {$view eq "slice"} {
    set boundary [lmap port [get_ports *] { sta::get_port_pin $port }]
    set prefix ""
  } else {
    set boundary [get_pins $copy/*]
    set prefix $copy/
  }
  set grouped {}
  foreach pin $boundary {
    set port [expr {$view eq "slice" ? [get_full_name $pin] : [sta::Pin_port_name $pin]}]
    # The Liberty view lists its supply pins as plain inputs.
    if {$port in {clk VDD VSS}} continue
    set direction [get_property $pin direction]
    set interface ""
    foreach {name side patterns} $interfaces {
      if {$interface ne "" || $side ne $direction} continue
      foreach pattern $patterns {
        if {[string match $pattern $port]} { set interface $name }
      }
    }
    if {$interface eq ""} { stop "slice $direction $port is in no interface" }
    dict lappend grouped $interface [list $port $pin]
  }

  foreach {name side patterns} $interfaces {
    if {![dict exists $grouped $name]} { stop "$copy has no pins of interface $name" }
    set worst {setup {} hold {}}
    set timed_pins 0
    set total 0
    foreach item [dict get $grouped $name] {
      lassign $item port pin
      incr total
      set counted 0
      set measured [expr {$view eq "abstract" ? [list $pin] : [inner_pins $pin $side $prefix]}]
      foreach end $measured {
        set record [pin_record $end]
        if {$record eq ""} continue
        set counted 1
        set inner [string range [get_full_name $end] [string length $prefix] end]
        puts $pin_file [join [concat $copy $name $side $port $inner $record] \t]
        foreach {check slack} [list setup [lindex $record 4] hold [lindex $record 5]] {
          if {$slack eq "none"} continue
          set known [dict get $worst $check]
          if {$known eq "" || $slack < [lindex $known 0]} { dict set worst $check [list $slack $end] }
        }
      }
      incr timed_pins $counted
    }
    fact pins $name $copy $side $timed_pins $total
    foreach {check path_side} {setup max hold min} {
      if {[dict get $worst $check] eq ""} {
        fact interface $check $name $copy none
        continue
      }
      lassign [dict get $worst $check] slack end
      fact interface $check $name $copy $slack [get_full_name $end] {*}[worst_path $end $path_side]
    }
  }
}
close $pin_file

foreach copy [dict values $slash_copies] { file delete $copy }
fact done
close $facts
exit 0
