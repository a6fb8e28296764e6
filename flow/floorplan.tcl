# ============================================================================
# floorplan.tcl : outline, macros and pins from the data flow
# ============================================================================

source flow/settings.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries SS
read_verilog $build/1_synth.v
link_design $level
read_constraints $sdc_func
check_constraints

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Each flop counts with the scan twin that replaces it before placement.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set tap [$db findMaster $tap_master]
set tap_area [expr {[microns [$tap getWidth]] * [microns [$tap getHeight]]}]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

if {$level eq "tme_slice"} {
  # Solve for the core height at the planned shape, counting two end caps and
  # a tap every tap distance in each row.
  set height 90.0
  for {set i 0} {$i < 50} {incr i} {
    set width [expr {$slice_aspect * $height}]
    set taps  [expr {$height / $row_height * (2.0 + $width / $tap_distance) * $tap_area}]
    set free  [expr {($cell_area + $taps) / $slice_utilization}]
    set height [expr {sqrt(($macro_area + $free) / $slice_aspect)}]
  }
  set core_width  [snap [expr {$slice_aspect * $height}] $site_width]
  set core_height [snap $height $row_height]
  set margin      $slice_margin
} else {
  set slice [$db findMaster $top_slice_master]
  set slice_width  [microns [$slice getWidth]]
  set slice_height [microns [$slice getHeight]]
  set die_width  [expr {2 * $top_end_margin + 4 * $slice_width + [tcl::mathop::+ {*}$top_channels]}]
  set die_height [expr {2 * $top_edge_margin + $slice_height + $top_strip}]
  set margin      $top_margin
  set core_width  [snap [expr {$die_width - 2 * $margin} ] $site_width]
  set core_height [snap [expr {$die_height - 2 * $margin}] $row_height]
}

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $site
source $platform/openRoad/make_tracks.tcl

set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell per constant; give each load its own.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0 [get_lib_pins */$tie]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The one instance of a master whose name matches a pattern.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern, expected 1"
  }
  return [lindex $found 0]
}

proc place_at {inst x y orientation} {
  global site_width
  set x [expr {floor($x / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

set placed {}

if {$level eq "tme_slice"} {
  # Macros hang from the north edge, leaving the south band for the port
  # registers. West to east: bucket pair across its channel, staging pair
  # across the rest of the width, the two inner backs abutting.
  foreach {role master pattern orientation} $slice_macros {
    set inst   [find_macro $master $pattern]
    set width  [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    set y [expr {floor(($core_y1 - $height) / 0.048) * 0.048}]
    switch $role {
      bucket_west  { set x $core_x0 }
      bucket_east  { set x [expr {$macro_end + $slice_bucket_channel}] }
      staging_west { set x [expr {(ceil($macro_end / $site_width) + 0.5) * $site_width}] }
      staging_east { set x [expr {$core_x1 - $width}] }
    }
    place_at $inst $x $y $orientation
    set macro_end [microns [[$inst getBBox] xMax]]
    lappend placed $inst $orientation
  }
} else {
  # Slices in index order from west to east along the north edge.
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $top_slice_master && [string match $top_slice_pattern [$inst getName]]} {
      regexp {(\d+)$} [$inst getName] -> index
      lappend slices [list $index $inst]
    }
  }
  if {[llength $slices] != 4} {
    error "expected 4 slices, found [llength $slices]"
  }
  set slice_y [expr {floor(($die_height - $top_edge_margin - $slice_height) / 0.048) * 0.048}]
  # Each step is rounded down to the placement grid, so no channel grows
  # past its width.
  set x [expr {ceil($top_end_margin / 0.432) * 0.432}]
  foreach entry [lsort -integer -index 0 $slices] {
    lassign $entry index inst
    place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0
    lappend placed $inst R0
    set slice_x($index) $x
    if {$index < 3} {
      set x [expr {$x + floor(($slice_width + [lindex $top_channels $index]) / 0.432) * 0.432}]
    }
  }

  # The strip's macros sit on its south edge.
  set strip_y [expr {ceil($top_edge_margin / 0.048) * 0.048}]

  lassign $top_free_list master pattern orientation
  set inst [find_macro $master $pattern]
  place_at $inst [expr {$core_x0 + $top_fabric_width}] $strip_y $orientation
  lappend placed $inst $orientation

  # Page buffer pair under the fourth slice, high half at its east end.
  lassign $top_page_buffer master low_pattern high_pattern orientation
  set high  [find_macro $master *page*$high_pattern]
  set low   [find_macro $master *page*$low_pattern]
  set width [microns [[$high getMaster] getWidth]]
  set high_x [expr {$slice_x(3) + $slice_width - $width}]
  set low_x  [expr {$high_x - $top_page_gap - $width}]
  place_at $high $high_x $strip_y $orientation
  place_at $low  $low_x  $strip_y $orientation
  lappend placed $high $orientation $low $orientation
}

# Every macro inside the core, on the grid, in its orientation, apart from
# the others.
set grid  [[$db getTech] getManufacturingGrid]
set boxes {}
foreach {inst orientation} $placed {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$inst getOrient] ne $orientation} {
    error "macro $name is [$inst getOrient], expected $orientation"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      error "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports matching the patterns in order, bus bits ascending; a port matches
# the first pattern only. The buses of a group in braces alternate bit by
# bit.
proc matching_ports {pattern} {
  global claimed
  set group {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [info exists claimed($name)]} continue
    if {![string match $pattern $name]} continue
    set index 0
    regexp {^(.*)\[(\d+)\]$} $name -> base index
    lappend group [list $name $index]
    set claimed($name) 1
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -index 0 $group]] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

proc ordered_ports {patterns} {
  set ordered {}
  foreach pattern $patterns {
    if {[llength $pattern] == 1} {
      lappend ordered {*}[matching_ports $pattern]
      continue
    }
    set buses {}
    foreach bus $pattern {
      lappend buses [matching_ports $bus]
    }
    set width [llength [lindex $buses 0]]
    foreach bus $buses {
      if {[llength $bus] != $width} {
        error "buses of unequal width alternate in {$pattern}"
      }
    }
    for {set bit 0} {$bit < $width} {incr bit} {
      foreach bus $buses {
        lappend ordered [lindex $bus $bit]
      }
    }
  }
  return $ordered
}

# Pins spread evenly from start to end along one edge, cycling the layers.
# place_pin moves each onto the nearest track, which it reports one by one.
suppress_message PPL 70

proc place_edge {edge layers ports start end} {
  global die_width die_height
  set count [llength $ports]
  set step  [expr {($end - $start) / double($count)}]
  set i 0
  foreach port $ports {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set along [expr {$start + ($i + 0.5) * $step}]
    set width [expr {$layer in {M4 M5} ? 0.024 : 0.032}]
    switch $edge {
      south { set location [list $along 0];            set size [list $width 0.2] }
      north { set location [list $along $die_height];  set size [list $width 0.2] }
      west  { set location [list 0 $along];            set size [list 0.2 $width] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

if {$level eq "tme_slice"} {
  set ports  [ordered_ports $slice_pin_order]
  set tracks [expr {int(($die_width - 2 * $slice_pin_clear) / [llength $ports] / $slice_pin_track)}]
  set span   [expr {[llength $ports] * $tracks * $slice_pin_track}]
  switch $slice_pin_align {
    centre  { set start [expr {($die_width - $span) / 2.0}] }
    east    { set start [expr {$die_width - $slice_pin_clear - $span}] }
    default { error "unknown pin row alignment $slice_pin_align" }
  }
  place_edge south $slice_pin_layer $ports $start [expr {$start + $span}]
} else {
  # Ingest pins centred on the middle channel
  set ports  [ordered_ports $top_north_order]
  set middle [expr {$slice_x(1) + $slice_width + [lindex $top_channels 1] / 2.0}]
  set span   [expr {[llength $ports] * $top_north_pitch}]
  place_edge north $top_north_layer $ports [expr {$middle - $span / 2.0}] [expr {$middle + $span / 2.0}]

  # Read channels centred under the middle channel, write channels ending
  # west of the page buffer
  set ports [ordered_ports $top_read_order]
  set span  [expr {[llength $ports] * $top_south_pitch}]
  set read_end [expr {$middle + $span / 2.0}]
  place_edge south $top_south_layer $ports [expr {$middle - $span / 2.0}] $read_end

  set ports [ordered_ports $top_write_order]
  set span  [expr {[llength $ports] * $top_south_pitch}]
  set write_end [expr {$low_x - 2.0}]
  if {$write_end - $span < $read_end} {
    error "the write channel pins overlap the read channel pins"
  }
  place_edge south $top_south_layer $ports [expr {$write_end - $span}] $write_end

  # Control, clocks, resets and scan along the strip
  set ports [ordered_ports $top_west_order]
  place_edge west $top_west_layers $ports $top_edge_margin [expr {$top_edge_margin + $top_strip}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![info exists claimed([$bterm getName])]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin place: [lrange $unplaced 0 9]"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set core_area [expr {$core_width * $core_height}]
set report [open $reports/floorplan.rpt w]
puts $report "die             [format %.3f $die_width] x [format %.3f $die_height] um"
puts $report "core            [format %.3f $core_width] x [format %.3f $core_height] um"
puts $report "cell area       [format %.1f $cell_area] um2 (flops counted as scan flops)"
puts $report "macro area      [format %.1f $macro_area] um2"
puts $report "utilization     [format %.1f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]% before taps"
foreach {inst orientation} $placed {
  set box [$inst getBBox]
  puts $report [format "macro %-40s %-4s %8.3f %8.3f" [$inst getName] $orientation [microns [$box xMin]] [microns [$box yMin]]]
}
close $report
puts [exec cat $reports/floorplan.rpt]

save_stage floorplan
