# ============================================================================
# report.tcl : placement timing at SS, cell counts and a layout picture
# ============================================================================

source flow/settings.tcl

if {![gui::enabled]} {
  error "report.tcl needs openroad -gui for the layout picture"
}

read_stage placed
read_libraries SS
read_constraints $sdc_func
check_constraints
source $platform/setRC.tcl

set block [ord::get_db_block]

# Ideal clocks: no propagated estimate before the tree is built. The
# constraints bring the 5% derates, 10% on the SRAMs, and 30 ps of setup
# uncertainty.
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set whs [sta::worst_slack -min]

set timing $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $timing
if {$level eq "tme_slice"} {
  # Same-bucket update: bucket row out of the macros, back into them
  set buckets [get_cells {u_bucket.u_ways_*.u_macro}]
  set file [open $timing a]
  puts $file "\nSame-bucket update"
  close $file
  report_checks -path_delay max -from $buckets -to $buckets -digits 1 >> $timing
  set paths [find_timing_paths -path_delay max -from $buckets -to $buckets]
  set update_slack [sta::format_time [[lindex $paths 0] slack] 1]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------

set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 taps 0 spares 0 macros 0 L 0 R 0 SL 0]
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
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[regexp {^(SDFH|DFF)} $name]} { dict incr counts flops }
  if {[string match ICG* $name]} { dict incr counts clock_gates }
  if {[regexp {^(BUF|INV|HB)} $name]} { dict incr counts buffers }
  if {[string match spare_* [$inst getName]]} { dict incr counts spares }
  regexp {_ASAP7_75t_(\w+)$} $name -> flavour
  dict incr counts $flavour
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set die [$block getDieArea]

set summary [open $reports/place_summary.rpt w]
puts $summary "stage            placed, SS, func mode, ideal clocks"
puts $summary "die              [format %.3f [microns [$die dx]]] x [format %.3f [microns [$die dy]]] um"
puts $summary "setup WNS        [format %.1f $wns] ps"
puts $summary "setup TNS        [format %.1f $tns] ps"
puts $summary "hold WNS         [format %.1f $whs] ps (ideal clocks)"
if {$level eq "tme_slice"} {
  puts $summary "bucket update    $update_slack ps"
}
puts $summary "std cells        [dict get $counts cells] (taps [dict get $counts taps] apart)"
puts $summary "flops            [dict get $counts flops]"
puts $summary "clock gates      [dict get $counts clock_gates]"
puts $summary "buffers          [dict get $counts buffers]"
puts $summary "spare cells      [dict get $counts spares]"
puts $summary "macros           [dict get $counts macros]"
puts $summary "flavours         LVT [dict get $counts L], RVT [dict get $counts R], SLVT [dict get $counts SL] ([format %.1f [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]]%)"
puts $summary "cell area        [format %.1f $cell_area] um2 with taps"
puts $summary "macro area       [format %.1f $macro_area] um2"
puts $summary "utilization      [format %.1f $utilization]% of the core less macros"
close $summary
puts [exec cat $reports/place_summary.rpt]

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area [list 0 0 [microns [$die dx]] [microns [$die dy]]] \
  -resolution [expr {[microns [$die dx]] / 1600.0}] $reports/placed.png
