# ============================================================================
# report_final.tcl : routed timing at SS and FF, and counts
# ============================================================================

source flow/settings.tcl

read_stage final
read_corners

# Parasitics first, so that the port budgets refer to the register that
# sign-off picks
read_spef $build/final.spef
read_constraints_after_tree $sdc_func

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set timing $reports/final_timing.rpt
report_checks -path_delay max -corner SS -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $timing
report_checks -path_delay min -corner FF -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_parasitic_annotation > $reports/final_annotation.rpt

# Same-bucket update at SS: from the bucket macros and registers back into
# them. The first figure takes the macros at both ends, as placement read it
# (runs/r02).
if {$level eq "tme_slice"} {
  set bucket_macros [get_cells {u_bucket.u_ways_*.u_macro}]
  set bucket_cells  $bucket_macros
  foreach cell [get_cells {u_bucket.*}] {
    if {[regexp {^(SDFH|DFF)} [get_property $cell ref_name]]} { lappend bucket_cells $cell }
  }
  if {[llength $bucket_macros] != 2} {
    error "expected 2 bucket macros, found [llength $bucket_macros]"
  }
  proc bucket_slack {from to} {
    set ends [find_timing_paths -path_delay max -corner SS -from $from -to $to -group_path_count 1]
    if {![llength $ends]} {
      error "no same-bucket path found"
    }
    return [get_property [lindex $ends 0] slack]
  }
  set bucket_macro_slack [bucket_slack $bucket_macros $bucket_macros]
  set bucket_loop_slack  [bucket_slack $bucket_cells $bucket_cells]
  report_checks -path_delay max -corner SS -from $bucket_cells -to $bucket_cells -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $timing
}

set setup_ss [worst_slack -max -corner SS]
set tns_ss   [total_negative_slack -max -corner SS]
set hold_ff  [worst_slack -min -corner FF]
set hold_ss  [worst_slack -min -corner SS]
set setup_ff [worst_slack -max -corner FF]

# Clock skew and latency at SS
utl::redirectStringBegin
report_clock_skew -corner SS -digits 1
report_clock_latency
set clock_report [utl::redirectStringEnd]
set file [open $reports/final_clock.rpt w]
puts $file $clock_report
close $file

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------

set counts [dict create cells 0 flops 0 buffers 0 fill 0 taps 0 macros 0 L 0 R 0 SL 0]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    dict incr counts fill
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  dict incr counts cells
  if {[regexp {^(SDFH|DFF)} $name]} { dict incr counts flops }
  if {[regexp {^(BUF|INV|HB)} $name]} { dict incr counts buffers }
  regexp {_ASAP7_75t_(\w+)$} $name -> flavour
  dict incr counts $flavour
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set die [$block getDieArea]

# Markers of the route that the final stage read, as its stamp names it
# (an ECO stage names it in FINAL_FROM)
if {[info exists ::env(FINAL_FROM)]} {
  set final_from $::env(FINAL_FROM)
} else {
  set file [open $build/final.stamp]
  set final_from [string trim [gets $file]]
  close $file
}
set marker_files {routed route_drc.rpt eco eco_drc.rpt fix fix_drc.rpt eco_change eco_change_drc.rpt}
if {![dict exists $marker_files $final_from]} {
  error "final stage read $final_from, which has no marker file"
}
set marker_file $reports/[dict get $marker_files $final_from]
if {![file exists $marker_file]} {
  error "$marker_file is missing"
}
set markers [llength [regexp -all -inline -line {^violation type} [exec cat $marker_file]]]

# The marker file holds at most 10,000 markers of a type (34,500 listed for
# the router's 51,800 in R17), so the router's own count is read from the
# stage's log as well.
set marker_logs {routed droute eco eco fix fix eco_change eco_change}
set marker_log $build/logs/[dict get $marker_logs $final_from].log
set router_count "not read, $marker_log is missing"
if {[file exists $marker_log]} {
  set router_counts [regexp -all -inline -line {Number of violations = (\d+)} [exec cat $marker_log]]
  if {![llength $router_counts]} {
    error "$marker_log gives no count of violations"
  }
  set router_count "[lindex $router_counts end] after the last pass ([file tail $marker_log])"
}

proc ps {value} {
  return [format %.1f $value]
}

set summary [open $reports/final_summary.rpt w]
puts $summary "stage            routed, extracted, propagated clocks, func mode"
puts $summary "die              [format %.3f [microns [$die dx]]] x [format %.3f [microns [$die dy]]] um"
puts $summary "setup WNS SS     [ps $setup_ss] ps"
puts $summary "setup TNS SS     [ps $tns_ss] ps"
if {$level eq "tme_slice"} {
  puts $summary "same-bucket SS   [ps $bucket_macro_slack] ps macro to macro, [ps $bucket_loop_slack] ps with the bucket registers"
}
puts $summary "setup WNS FF     [ps $setup_ff] ps"
puts $summary "hold WNS FF      [ps $hold_ff] ps"
puts $summary "hold WNS SS      [ps $hold_ss] ps"
puts $summary "std cells        [dict get $counts cells] (taps [dict get $counts taps], fill [dict get $counts fill] apart)"
puts $summary "flops            [dict get $counts flops]"
puts $summary "buffers          [dict get $counts buffers]"
puts $summary "macros           [dict get $counts macros]"
puts $summary "flavours         LVT [dict get $counts L], RVT [dict get $counts R], SLVT [dict get $counts SL] ([format %.1f [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]]%)"
puts $summary "cell area        [format %.1f $cell_area] um2 with taps"
puts $summary "utilization      [format %.1f $utilization]% of the core less macros"
puts $summary "router markers   $markers listed ($final_from, [file tail $marker_file]); $router_count"
close $summary
puts [exec cat $reports/final_summary.rpt]
