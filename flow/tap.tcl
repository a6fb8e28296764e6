# ============================================================================
# tap.tcl : well taps and end caps
# ============================================================================

source flow/settings.tcl

read_stage floorplan

# Rows stop a halo short of every macro, so short rows beside the macros
# still get their end caps and taps.
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set taps 0
set tap_area 0.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set free [expr {$core_area - $macro_area}]

set report [open $reports/tap.rpt w]
puts $report "taps and end caps  $taps ([format %.1f $tap_area] um2)"
puts $report "utilization        [format %.1f [expr {100.0 * ($cell_area + $tap_area) / $free}]]% of the core less macros (synthesized cells)"
close $report
puts [exec cat $reports/tap.rpt]

save_stage tap
