# ============================================================================
# groute.tcl : global route and repair on its parasitics
# ============================================================================

source flow/settings.tcl

# The top's repair runs in a session of its own (GROUTE_RESUME=1, started
# below), from the saved route: after the slice clock pins are aimed in the
# route's session, the repair there stopped on EST-0104 (inconsistent
# parasitics state), even with the parasitics estimated again.
set resume [expr {[info exists ::env(GROUTE_RESUME)] && $::env(GROUTE_RESUME)}]
if {$resume} {
  read_stage groute_unrepaired
} else {
  read_stage cts
}
read_corners
read_constraints_after_tree $sdc_func
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use

# The tree's non-default spacing rules left the slice's global route
# relaxing them net by net for over half an hour, so the clock nets route
# with the default rules. A 25% capacity reduction left 999 overflows after
# ten iterations where 10% left 76, which the detailed router clears.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set route_adjustment 0.10

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $route_adjustment

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

if {!$resume} {

# Extra iterations against overflow: the top's 30 took three quarters of
# its hour of global route and left 20,831 overflows (runs/r06), so it stops
# after 10 and leaves the rest to the detailed router.
if {$level eq "tme_slice"} {
  set congestion_iterations 30
} else {
  set congestion_iterations 10
}
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Slice clock pins aimed again on this route (top)
# ----------------------------------------------------------------------------

# The tree stage aims the slices' clock pins on a trial route made before
# the scan restitch and the hold repair. On R28f's route slice 3's pin
# came 69 ps later than on that trial (663.6 against 594.6 ps at SS), past
# the window of 5% of the period that the targets give a slice's registers
# around the top registers' mean. Here each slice pin is measured against
# that window's centre, the top registers' mean less the slice's own
# insertion, on the route that repair and detailed routing start from. A
# late pin loses stages from the chain of single buffers and delay cells
# that stands beside it; an early one gets buffers there.
proc slice_view_insertion {} {
  global slice_views
  set file [open $slice_views/tme_slice_SS.lib]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "no max_clock_tree_path on the slice's clock pin"
  }
  return $value
}

proc pin_arrival {name} {
  set value [get_property [sta::find_pin $name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no clock arrival at $name ($value)"
  }
  return $value
}

# The targets' centre: mean clock arrival of the top's core registers
proc top_register_mean {} {
  global top_slice_master
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $top_slice_master} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} {
    error "no timed core register"
  }
  return [expr {$sum / $count}]
}

# Single-load buffers and delay cells in front of a pin, nearest first,
# that the tree stage or this aim put there
proc pin_stages {iterm} {
  set found {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { incr loads }
    }
    if {$loads != 1} break
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![regexp {^(slice_delay_|aim_stage_|slice_aim_)} [$inst getName]]} break
    lappend found $inst
    set net [[$inst findITerm A] getNet]
  }
  return $found
}

# A stage in front of the pin, driven from the pin's net
proc add_pin_stage {iterm master} {
  global slice_stage_index
  set block [ord::get_db_block]
  set name slice_aim_${slice_stage_index}
  incr slice_stage_index
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [$iterm getAvgXY] ok x y
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  $stage setSourceType TIMING
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  set source [$iterm getNet]
  $iterm disconnect
  [$stage findITerm A] connect $source
  [$stage findITerm Y] connect $output
  $iterm connect $output
}

proc remove_pin_stage {iterm stage} {
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm Y] getNet]
  $iterm disconnect
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
  $iterm connect $input
}

# A removed stage can leave the upstream driver on the pin's long wire, and
# an added one can weigh more than its estimate, so a step that leaves the
# pin further from its target than before is undone, and that slice is not
# aimed again.
if {$level eq "tme_top"} {
  set block [ord::get_db_block]
  set slice_insertion [slice_view_insertion]
  set slice_tolerance 15.0
  set slice_stage_master BUFx12f_ASAP7_75t_L
  set slice_stage_index 0
  array set last_miss {}
  array set last_step {}
  array set last_target {}
  array set settled {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    set target [expr {[top_register_mean] - $slice_insertion}]
    set edits 0
    global_route -start_incremental -allow_congestion
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $top_slice_master} continue
      set name [$inst getName]
      set iterm [$inst findITerm clk]
      set arrival [pin_arrival $name/clk]
      set late [expr {$arrival - $target}]
      set action ""
      # judged against the target of the step, since the top's own mean
      # moves with each incremental route
      if {[info exists last_step($name)] && abs($arrival - $last_target($name)) > abs($last_miss($name))} {
        lassign $last_step($name) removed added
        foreach stage [lrange [pin_stages $iterm] 0 [expr {$added - 1}]] {
          remove_pin_stage $iterm $stage
        }
        foreach master $removed {
          add_pin_stage $iterm $master
        }
        set settled($name) 1
        unset last_step($name)
        lappend action "undone"
      } elseif {[info exists settled($name)]} {
        lappend action "settled"
      } elseif {$late > $slice_tolerance} {
        set left $late
        set removed {}
        foreach stage [pin_stages $iterm] {
          set delay [expr {[pin_arrival [$stage getName]/Y] - [pin_arrival [$stage getName]/A]}]
          if {$delay > $left + $slice_tolerance / 2} break
          set removed [linsert $removed 0 [[$stage getMaster] getName]]
          remove_pin_stage $iterm $stage
          set left [expr {$left - $delay}]
          lappend action "-[format %.1f $delay]"
        }
        if {[llength $removed]} {
          set last_step($name) [list $removed 0]
          set last_miss($name) $late
          set last_target($name) $target
        }
      } elseif {$late < -$slice_tolerance} {
        set stage_delay 20.0
        set stages [expr {min(8, int(round(-$late / $stage_delay)))}]
        for {set i 0} {$i < $stages} {incr i} {
          add_pin_stage $iterm $slice_stage_master
          lappend action "+stage"
        }
        set last_step($name) [list {} $stages]
        set last_miss($name) $late
        set last_target($name) $target
      } else {
        unset -nocomplain last_step($name)
      }
      puts [format "slice aim pass %d: %-10s clock pin %6.1f ps for %6.1f ps (%+.1f) %s" \
        $pass $name $arrival $target $late [join $action " "]]
      if {[llength $action] && [lindex $action 0] ne "settled"} { incr edits }
    }
    legalize
    global_connect
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    if {!$edits} break
  }
}

foreach corner {SS FF} {
  puts "global route, corner $corner"
  puts [format "setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# The routes before repair, to read when the repair does not end
report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/groute_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $reports/groute_hold.rpt
save_stage groute_unrepaired

if {$level eq "tme_top"} {
  exec env GROUTE_RESUME=1 openroad -no_init -threads [thread_count] -exit flow/groute.tcl >@ stdout 2>@ stderr
  exit
}
} else {
  # The saved route's guides give the parasitics.
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# Hold padding of the top. Its repair_timing -hold found 1,651 endpoints
# under the margin on R30's route and printed nothing past its first
# iteration in 88 minutes (R29's ended in 65 with 10 buffers), since it
# times the whole design again for each endpoint. The misses are clock skew
# in the core tree: the retire capture registers' gated leaves come up to
# 170 ps after the compressor's registers at FF, and their scan links and
# the slices' store data into them lie short, with setup slack of 700 ps
# and more. Each endpoint under the margin gets a chain of delay cells in
# front of its pin, sized from its own hold miss, as long as its setup
# slack keeps guard_ps after the chain at the slow estimate; the timing is
# read once a round, and later rounds take up what the estimates leave.
# A padded pin that then misses setup gives back the stage next to it.
# What no round can pad within its setup room is left as it stands.
proc pad_hold_endpoints {margin guard_ps} {
  global hold_pad_index
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
  # A delay cell's delay at FF and at SS (ps), from R30's tree, where
  # HB4xp67 stages took 31 to 40 ps at FF
  set stage_fast 30.0
  set stage_slow 80.0
  set total 0
  array unset ::hold_pad_undone
  for {set round 1} {$round <= 4} {incr round} {
    global_route -start_incremental -allow_congestion
    set padded 0
    set added 0
    set short 0
    set undone 0
    # A padded pin that misses setup gives back the stage next to it, and
    # is not padded again.
    foreach pin [all_registers -data_pins] {
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup >= 0.0} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set net [$iterm getNet]
      set driver [driver_of $net]
      if {$driver eq "" || ![string match hold_pad_* [[$driver getInst] getName]]} continue
      if {[llength [$net getITerms]] != 2} continue
      set stage [$driver getInst]
      set input [[$stage findITerm A] getNet]
      $iterm disconnect
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $net
      $iterm connect $input
      set ::hold_pad_undone([[$iterm getInst] getName]/[[$iterm getMTerm] getName]) 1
      incr undone
    }
    foreach pin [all_registers -data_pins] {
      set hold [get_property $pin slack_min]
      if {![string is double -strict $hold] || $hold >= $margin} continue
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup]} continue
      set stages [expr {int(ceil(($margin - $hold) / $stage_fast))}]
      set room [expr {int(floor(($setup - $guard_ps) / $stage_slow))}]
      if {$room < $stages} {
        incr short
        set stages $room
      }
      if {$stages <= 0} continue
      set stages [expr {min($stages, 6)}]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        error "hold padding: no database pin for [get_full_name $pin]"
      }
      if {[info exists ::hold_pad_undone([[$iterm getInst] getName]/[[$iterm getMTerm] getName])]} continue
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
      for {set i 0} {$i < $stages} {incr i} {
        set cell_name hold_pad_${hold_pad_index}
        incr hold_pad_index
        set stage [odb::dbInst_create $block $master $cell_name]
        $stage setLocation $x $y
        $stage setPlacementStatus PLACED
        $stage setSourceType TIMING
        set output [odb::dbNet_create $block ${cell_name}_net]
        set source [$iterm getNet]
        $iterm disconnect
        [$stage findITerm A] connect $source
        [$stage findITerm Y] connect $output
        $iterm connect $output
      }
      incr padded
      incr added $stages
    }
    legalize
    global_connect
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    incr total $added
    puts [format "hold padding round %d: %d endpoints, %d delay cells, %d short of setup room, %d stages given back for setup; hold WNS %.1f ps at FF, setup WNS %.1f ps at SS" \
      $round $padded $added $short $undone [worst_slack -min -corner FF] [worst_slack -max -corner SS]]
    if {!$padded && !$undone} break
  }
  puts "hold padding: $total delay cells"
}
set hold_pad_index 0

# GROUTE_REPAIR=0 leaves the repair to the stage on extracted parasitics,
# for a level whose repair here makes no progress. 2 repairs slew, load and
# hold but not setup: on the top's old RTL setup repair here made no
# progress in 55 minutes (runs/r08), while its slew misses (7,823 pins in
# R09) had no repair. 1 repairs all four.
# The incremental route takes -allow_congestion as the first route did:
# without it, the top's incremental route after repair stopped on GRT-0232
# at 34 overflows (runs/r12), which the detailed router clears.
if {$::env(GROUTE_REPAIR)} {
  global_route -start_incremental -allow_congestion
  # A margin on slew and load: in R11c, 224 pins were over the slew limit
  # after routing on nets that were under it here, such as an INVx1 that
  # drives about 86 um to the staging channel (runs/r11).
  repair_design -max_wire_length $max_wire_length -slew_margin 20 -cap_margin 20
  # The top repairs setup here with a margin of 20 ps: it has no repair on
  # extracted parasitics ahead of its detailed route, and its worst paths
  # (slice 3's candidate request to the read address registers) cross the
  # strip on the layers that the detailed router crowds most.
  if {$::env(GROUTE_REPAIR) == 1} {
    if {$level eq "tme_top"} {
      repair_timing -setup -setup_margin 20 -skip_last_gasp
    } else {
      repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
    }
  }
  if {$level eq "tme_top"} {
    # The top pads its hold misses with delay cells (above) once the
    # repair's buffers are placed and routed. No resizer repair follows in
    # this session: after an incremental route has ended here, the next
    # repair stops on EST-0104 (inconsistent parasitics state), as it did
    # after the slices' aim.
    legalize
    check_placement -verbose
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    pad_hold_endpoints [expr {$hold_margin + 4.0}] 20.0
    global_route -start_incremental -allow_congestion
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair.rpt
  } else {
    # Hold buffers may be the kit's delay cells, which the platform
    # otherwise keeps out; a chain link between neighbouring flops needs
    # one each.
    unset_dont_use [get_lib_cells */HB*]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    set_dont_use $dont_use

    # Wire repeaters in crowded rows may need the wide window of placement.
    legalize
    check_placement -verbose
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair.rpt
  }
} else {
  puts "repair on global-route parasitics left to the repair on extracted ones"
}

estimate_parasitics -global_routing
foreach corner {SS FF} {
  puts "after repair, corner $corner"
  puts [format "setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -digits 1
save_stage grouted

