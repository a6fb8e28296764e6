# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
#
# openroad -no_init -exit scripts/check_floorplan.tcl with LEVEL (tme_slice or
# tme_top) and DB (a placed database) in the environment. Prints one line a
# check and CHECK PASS or CHECK FAIL last; exits 1 on any failure.

set level $::env(LEVEL)
set db_file $::env(DB)
set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# slice utilization 46%, channels 12 um at most, layers by level
set target_utilization   46.0
set utilization_margin   4.0
set max_channel          12.0
set min_keep_out         1.0
set top_signal_layer     [dict create tme_slice M6 tme_top M7]
set supply_pin_layer     [dict create tme_slice M6 tme_top M9]
set chains_expected      [dict create tme_slice 4 tme_top 20]

set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-14s %s" $name $detail]
  } else {
    puts [format "FAIL  %-14s %s" $name $detail]
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {![file exists $db_file]} {
  puts "FAIL  database       $db_file is missing"
  puts "CHECK FAIL"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Utilization (slice): cells and taps over the core less the macros
# ----------------------------------------------------------------------------

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
if {$level eq "tme_slice"} {
  result utilization [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
    [format "%.1f%% (target %.0f%%, within %.0f points)" $utilization $target_utilization $utilization_margin]
} else {
  result utilization 1 [format "%.1f%% (top: reported only)" $utilization]
}

# ----------------------------------------------------------------------------
# Macros: inside the core, placed, with a keep-out free of cells
# ----------------------------------------------------------------------------

set keep_out_hits 0
set macro_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "[$inst getName] not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "[$inst getName] outside the core"
  }
}
set halo [ord::microns_to_dbu $min_keep_out]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr keep_out_hits
    }
  }
}
result macros [expr {[llength $macro_faults] == 0}] \
  "[llength $macros] macros [join [lrange $macro_faults 0 3] {, }]"
result keep-outs [expr {$keep_out_hits == 0}] \
  "$keep_out_hits cells within $min_keep_out um of a macro"

# ----------------------------------------------------------------------------
# Macro orientation: each macro's pin edge faces its partner across a channel
# ----------------------------------------------------------------------------

# x of a macro's signal pins, from the first pin's shape
proc pin_side {inst} {
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set iterm [$inst findITerm [$mterm getName]]
    set box [$iterm getBBox]
    set centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    return [expr {([$box xMin] + [$box xMax]) / 2 < $centre ? "west" : "east"}]
  }
  return none
}

proc find_one {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isBlock]} {
      return $inst
    }
  }
  return ""
}

if {$level eq "tme_slice"} {
  set pairs {
    *ways_low*   east
    *stage_low*  west
    *stage_high* east
    *ways_high*  west
  }
} else {
  set pairs {
    *free_list*  east
    *u_low*      west
    *u_high*     west
  }
}
set wrong {}
foreach {pattern side} $pairs {
  set inst [find_one $pattern]
  if {$inst eq ""} {
    lappend wrong "no macro $pattern"
    continue
  }
  set seen [pin_side $inst]
  if {$seen ne $side} {
    lappend wrong "[$inst getName] pins face $seen"
  }
}
result orientation [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join $wrong {, }] : "every macro's pins face its channel"}]

# ----------------------------------------------------------------------------
# Top: slices along the north edge, channels between them
# ----------------------------------------------------------------------------

if {$level eq "tme_top"} {
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "tme_slice"} {
      lappend slices [list [[$inst getBBox] xMin] $inst]
    }
  }
  set slices [lsort -integer -index 0 $slices]
  set widest 0.0
  set north_gap 0.0
  for {set i 0} {$i < [llength $slices]} {incr i} {
    set inst [lindex $slices $i 1]
    set north_gap [expr {max($north_gap, [um [expr {$die_y1 - [[$inst getBBox] yMax]}]])}]
    if {$i > 0} {
      set previous [lindex $slices [expr {$i - 1}] 1]
      set gap [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
      set widest [expr {max($widest, $gap)}]
    }
  }
  result channels [expr {[llength $slices] == 4 && $widest <= $max_channel && $north_gap <= 5.0}] \
    [format "%d slices, widest channel %.2f um, %.2f um from the north edge" [llength $slices] $widest $north_gap]
}

# ----------------------------------------------------------------------------
# Pins: edges and layers
# ----------------------------------------------------------------------------

proc expected_edge {level name} {
  if {$level eq "tme_slice"} {
    return south
  }
  if {[string match s_axis_* $name]} { return north }
  if {[string match m_axi_* $name]} { return south }
  return west
}

set top_layer [[$tech findLayer [dict get $top_signal_layer $level]] getRoutingLevel]
set edge_faults {}
set layer_faults {}
set supply_layers {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        dict set supply_layers [$layer getName] 1
        continue
      }
      incr counted
      if {[$layer getRoutingLevel] > $top_layer} {
        lappend layer_faults "$name on [$layer getName]"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list \
        north [expr {$die_y1 - $y}] south [expr {$y - $die_y0}] \
        west  [expr {$x - $die_x0}] east  [expr {$die_x1 - $x}]]
      set edge ""
      set nearest ""
      foreach {side distance} $distances {
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set edge $side
        }
      }
      if {$edge ne [expected_edge $level $name]} {
        lappend edge_faults "$name on the $edge edge"
      }
    }
  }
}
result pin-edges [expr {$counted > 0 && [llength $edge_faults] == 0}] \
  "$counted pin shapes, [llength $edge_faults] off their edge [lrange $edge_faults 0 2]"
result pin-layers [expr {[llength $layer_faults] == 0}] \
  "[llength $layer_faults] signal pins above [dict get $top_signal_layer $level] [lrange $layer_faults 0 2]"
set supply_wanted [dict get $supply_pin_layer $level]
result supply-pins [expr {[dict keys $supply_layers] eq [list $supply_wanted]}] \
  "supply pins on [dict keys $supply_layers] (wanted $supply_wanted)"

# ----------------------------------------------------------------------------
# Scan: only scan flops, each shift input driven, chains at the ports
# ----------------------------------------------------------------------------

set plain 0
set scan_flops 0
set open_si 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFFHQN|DFFLQN|DFFHQx|DFFLQx)} $master]} {
    incr plain
  }
  if {[string match SDFH* $master]} {
    incr scan_flops
    set si [[$inst findITerm SI] getNet]
    if {$si eq "NULL" || [$si getSigType] in {POWER GROUND}} {
      incr open_si
    } else {
      set driven 0
      foreach iterm [$si getITerms] {
        if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          set driven 1
        }
      }
      if {!$driven && [llength [$si getBTerms]] == 0} {
        incr open_si
      }
    }
  }
}
set chain_ports 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr chain_ports
        break
      }
    }
  }
}
set wanted_chains [dict get $chains_expected $level]
result scan [expr {$plain == 0 && $scan_flops > 0 && $open_si == 0 && $chain_ports == $wanted_chains}] \
  "$scan_flops scan flops, $plain plain flops, $open_si without a shift input, $chain_ports of $wanted_chains chain outputs driven"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "CHECK FAIL $level: $failures checks failed"
  exit 1
}
puts "CHECK PASS $level"
