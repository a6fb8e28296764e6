# ============================================================================
# targets.tcl : design targets that sign-off does not measure
# ============================================================================

source flow/settings.tcl

set db_file   $build/final.odb
set spef_file $build/final.spef
if {[info exists ::env(DB)]}   { set db_file   $::env(DB) }
if {[info exists ::env(SPEF)]} { set spef_file $::env(SPEF) }
set estimate [expr {[info exists ::env(TARGETS_ESTIMATE)] && $::env(TARGETS_ESTIMATE) eq "1"}]
set fault    [expr {[info exists ::env(FAULT)] && $::env(FAULT) eq "1"}]

# A measurement too long for its column goes to a note below the table.
set rows  {}
set notes {}
proc row {target measured limit result} {
  global rows notes
  if {[string length $measured] > 46} {
    lappend notes $measured
    set measured "see note [llength $notes]"
  }
  lappend rows [list $target $measured $limit $result]
}

proc judged {ok} {
  return [expr {$ok ? "PASS" : "FAIL"}]
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set plan_file doc/plan.rst
set file [open $plan_file]
set plan [read $file]
close $file

# A limit that the plan no longer states is a failed target.
proc plan_figure {target pattern} {
  global plan plan_file
  if {![regexp -line $pattern $plan -> value]} {
    row $target "-" "not found in $plan_file" FAIL
    return ""
  }
  return $value
}

set utilization_target [plan_figure "slice utilization"   {^slice utilization\s+(\d+(?:\.\d+)?)%}]
set slvt_limit         [plan_figure "SLVT share"          {^SLVT cells\s+at most (\d+(?:\.\d+)?)% of cells}]
set channel_limit      [plan_figure "channel width"       {^channels between slices\s+(\d+(?:\.\d+)?) um at most}]
set ir_limit           [plan_figure "static IR drop"      {^static IR drop\s+(\d+(?:\.\d+)?)% per rail in total}]

# The placed check allows 4 points either side of the planned utilization,
# and the routed slice is held to the same band.
set utilization_margin 4.0

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

set have_db [file exists $db_file]
if {$have_db} {
  read_db $db_file
} else {
  row database "$db_file is missing" "read" FAIL
}

# ----------------------------------------------------------------------------
# Cells: utilization and SLVT share
# ----------------------------------------------------------------------------

if {$have_db} {
  set block [ord::get_db_block]
  set cell_area  0.0
  set macro_area 0.0
  set cells 0
  set slvt  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }

  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  if {$level eq "tme_slice" && $utilization_target ne ""} {
    row "slice utilization" [format "%.1f%%" $utilization] \
      [format "%.0f%% +- %.0f points" $utilization_target $utilization_margin] \
      [judged [expr {abs($utilization - $utilization_target) <= $utilization_margin}]]
  }

  set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
  if {$fault && $slvt_limit ne ""} {
    set slvt_limit [format "%.1f" [expr {$share - 1.0}]]
    puts "FAULT RUN: SLVT limit set to $slvt_limit%, below the measured share"
  }
  if {$slvt_limit ne ""} {
    row "SLVT share" [format "%.1f%% (%d of %d)" $share $slvt $cells] "at most $slvt_limit%" \
      [judged [expr {$cells > 0 && $share <= $slvt_limit}]]
  }
}

# ----------------------------------------------------------------------------
# Channels between slices
# ----------------------------------------------------------------------------

if {$have_db && $level eq "tme_top" && $channel_limit ne ""} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $top_slice_master} {
      lappend slices [list [[$inst getBBox] xMin] $inst]
    }
  }
  set slices [lsort -integer -index 0 $slices]
  set gaps {}
  for {set i 1} {$i < [llength $slices]} {incr i} {
    set west [lindex $slices [expr {$i - 1}] 1]
    set east [lindex $slices $i 1]
    lappend gaps [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  }
  if {[llength $slices] != 4} {
    row "channel width" "[llength $slices] slices" "4 slices" FAIL
  } else {
    set widest [tcl::mathfunc::max {*}$gaps]
    row "channel width" [format "%.2f um (%s)" $widest [join [lmap gap $gaps {format %.2f $gap}] " "]] \
      "at most $channel_limit um" [judged [expr {$widest <= $channel_limit}]]
  }
}

# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------

# Each port's edge follows the pin order lists of the floorplan.
if {$level eq "tme_slice"} {
  set edge_rules [list south $slice_pin_order]
} else {
  set edge_rules [list north $top_north_order south [concat $top_read_order $top_write_order] west $top_west_order]
}

proc planned_edge {name} {
  global edge_rules
  foreach {edge patterns} $edge_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $edge
      }
    }
  }
  return ""
}

if {$have_db} {
  set die [$block getDieArea]
  set placed [dict create]
  set wrong  [dict create]
  set unplanned {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge [planned_edge $name]
    if {$edge eq ""} {
      lappend unplanned $name
      continue
    }
    set shapes 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr shapes
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [list \
          north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
          west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}]]
        set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        dict incr placed "$edge $nearest"
        if {$nearest ne $edge} {
          dict lappend wrong $edge $name
        }
      }
    }
    if {!$shapes} {
      dict lappend wrong $edge "$name (no pin shape)"
    }
  }
  foreach {edge patterns} $edge_rules {
    set seen {}
    foreach side {north south west east} {
      if {[dict exists $placed "$edge $side"]} {
        lappend seen "[dict get $placed "$edge $side"] $side"
      }
    }
    set off [expr {[dict exists $wrong $edge] ? [dict get $wrong $edge] : {}}]
    set measured [expr {[llength $seen] ? [join $seen ", "] : "no pins"}]
    if {[llength $off]} {
      append measured " ([join [lrange $off 0 2] { }])"
    }
    row "pins planned $edge" $measured "all $edge" [judged [expr {[llength $seen] && ![llength $off]}]]
  }
  row "pins in no order list" [expr {[llength $unplanned] ? "[llength $unplanned] ([join [lrange $unplanned 0 2] { }])" : 0}] \
    "none" [judged [expr {![llength $unplanned]}]]
}

# ----------------------------------------------------------------------------
# Clock insertion and skew (SS, functional mode)
# ----------------------------------------------------------------------------

# The slice's own insertion delay as its Liberty view states it, in ps.
proc view_insertion {} {
  global slice_views
  set view $slice_views/tme_slice_SS.lib
  if {![file exists $view]} {
    error "$view is missing"
  }
  set file [open $view]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    error "$view has no time_unit of 1ps or 1ns"
  }
  if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)} $text span]} {
    error "$view has no pin clk"
  }
  set pin [string range $text [lindex $span 1] end]
  if {[regexp -indices {\n\s*(pin|bus)\s*\(} $pin next]} {
    set pin [string range $pin 0 [lindex $next 0]]
  }
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"} $pin -> value]} {
    error "$view has no max_clock_tree_path rise on pin clk"
  }
  return [expr {$unit eq "ns" ? 1000.0 * $value : $value}]
}

proc spread {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high]
}

set timed 0
if {$have_db} {
  if {$estimate} {
    puts "TARGETS_ESTIMATE=1: clock arrivals from placement estimates, not a sign-off result"
    set timed 1
  } elseif {![file exists $spef_file]} {
    row "clock insertion" "$spef_file is missing" "parasitics read" FAIL
  } else {
    set timed 1
  }
}

if {$timed} {
  set failed [catch {
    read_libraries SS
    read_constraints_after_tree $sdc_func
    if {$estimate} {
      source $platform/setRC.tcl
      estimate_parasitics -placement
    } else {
      read_spef $spef_file
    }
  } message]
  if {$failed} {
    row "clock insertion" "timing setup failed: $message" "timed" FAIL
    set timed 0
  }
}

if {$timed} {
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set registers {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] eq $top_slice_master} continue
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        row "$clock_name arrival" "[get_full_name $pin] not timed" "every register" FAIL
        continue
      }
      lappend registers $arrival
    }
    if {![llength $registers]} {
      row "$clock_name insertion" "no register reached" "registers" FAIL
      continue
    }
    lassign [spread $registers] low mean high
    set where [expr {$level eq "tme_top" ? "top registers" : "registers"}]
    row "$clock_name insertion, $where" [format "%.1f / %.1f / %.1f ps" $low $mean $high] "min / mean / max" info
    row "$clock_name skew, $where" [format "%.1f ps (%d pins)" [expr {$high - $low}] [llength $registers]] "-" info
    if {$clock_name ne "core_clk"} continue

    if {[catch {view_insertion} insertion]} {
      row "slice view insertion" $insertion "-" FAIL
      continue
    }
    row "slice view insertion" [format "%.1f ps" $insertion] "max_clock_tree_path" info
    if {$level ne "tme_top"} continue

    # Registers at a slice port sit on both levels, so each slice's registers
    # keep to the window that sign-off gives port registers at one level: 5%
    # of the period, at least 30 ps, around the top registers' mean.
    set window [expr {max(0.05 * [get_property $clock period], 30.0)}]
    set slice_pins [get_pins $top_slice_pattern/clk]
    if {[llength $slice_pins] != 4} {
      row "$clock_name slice clock pins" [llength $slice_pins] 4 FAIL
    }
    set all $registers
    foreach pin $slice_pins {
      set slice [file dirname [get_full_name $pin]]
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        row "$clock_name $slice registers" "clk not timed" "timed" FAIL
        continue
      }
      set total [expr {$arrival + $insertion}]
      lappend all $total
      set offset [expr {$total - $mean}]
      row "$clock_name $slice registers" \
        [format "%.1f + %.1f = %.1f ps (%+.1f)" $arrival $insertion $total $offset] \
        [format "mean +- %.1f ps" $window] [judged [expr {abs($offset) <= $window}]]
    }
    lassign [spread $all] low mean high
    row "$clock_name skew across levels" [format "%.1f ps (%.1f to %.1f)" [expr {$high - $low}] $low $high] "-" info
  }
}

# ----------------------------------------------------------------------------
# Static IR drop of slice and top (from the sign-off reports)
# ----------------------------------------------------------------------------

if {$level eq "tme_top" && $ir_limit ne ""} {
  set slice_report build/signoff/tme_slice-base/report.json
  set top_report   build/signoff/tme_top-base/report.json
  if {[catch {exec python3 scripts/targets.py $slice_report $top_report} output]} {
    row "static IR drop" [lindex [split $output "\n"] 0] "at most $ir_limit% per rail" FAIL
  } else {
    set rails 0
    foreach line [split $output "\n"] {
      if {![regexp {^(\S+) ([0-9.]+) ([0-9.]+)$} $line -> rail slice_drop top_drop]} {
        row "static IR drop" "unread line: $line" "at most $ir_limit% per rail" FAIL
        continue
      }
      incr rails
      set total [expr {$slice_drop + $top_drop}]
      row "static IR drop $rail" [format "%.2f%% + %.2f%% = %.2f%%" $slice_drop $top_drop $total] \
        "at most $ir_limit%" [judged [expr {$total <= $ir_limit}]]
    }
    if {!$rails} {
      row "static IR drop" "no rail" "at most $ir_limit% per rail" FAIL
    }
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set failed 0
foreach entry $rows {
  if {[lindex $entry 3] eq "FAIL"} {
    incr failed
  }
}
set verdict [expr {$failed ? "FAIL" : ($estimate ? "DEVELOPMENT" : "PASS")}]

set name [expr {$fault ? "targets.fault.rpt" : "targets.rpt"}]
set file [open $reports/$name w]
foreach channel [list stdout $file] {
  puts $channel "Targets of $level, database $db_file"
  if {$fault} {
    puts $channel "FAULT RUN: SLVT limit set below the measured share, so this run must fail"
  }
  if {$estimate} {
    puts $channel "DEVELOPMENT RUN: clock arrivals from placement estimates (TARGETS_ESTIMATE=1), not a sign-off result"
  }
  puts $channel ""
  puts $channel [format "%-34s %-46s %-24s %s" target measured limit result]
  foreach entry $rows {
    puts $channel [format "%-34s %-46s %-24s %s" {*}$entry]
  }
  if {[llength $notes]} {
    puts $channel ""
  }
  set index 0
  foreach note $notes {
    puts $channel "note [incr index]: $note"
  }
  puts $channel ""
  puts $channel "TARGETS $verdict $level: $failed failed"
}
close $file

exit [expr {$verdict eq "PASS" ? 0 : 1}]
