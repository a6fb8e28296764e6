# ============================================================================
# eco.tcl : repair on extracted parasitics, incremental route
# ============================================================================

source flow/settings.tcl

# A round reads the routed database or the previous round's
set eco_from        $::env(ECO_FROM)
set eco_to          $::env(ECO_TO)

read_stage $eco_from
read_corners

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${eco_to}_before.spef
read_spef $build/${eco_to}_before.spef

# The port budgets refer to the register nearest the mean clock arrival,
# which the constraints pick when they are read. Read before the
# parasitics, they picked another register, and the line inputs' hold read
# 20 ps better than at sign-off (runs/r18).
read_constraints_after_tree $sdc_func
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

foreach corner {SS FF} {
  puts "$eco_from, corner $corner"
  puts [format "setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Pins and places of every signal net, to find the nets that the repair
# touches
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# Masters of the cells before the repair, to lock those that it leaves
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Clock leaves whose sinks' slew at SS exceeds the given figure (ps) get
# the next larger clock buffer. The limit is 60 ps at TT, and SS reads 1.09
# to 1.14 times TT on these leaves; R20b's two misses (60.5 ps at TT) read
# 66.1 ps at SS (R23).
proc upsize_clock_leaves {limit} {
  set next [dict create BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
              BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L]
  set done [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $limit} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [get_cells -of_objects $driver]
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {[dict exists $done $name] || ![dict exists $next $master]} continue
      replace_cell $inst [dict get $next $master]
      dict set done $name $master
      puts "clock leaf $name: $master -> [dict get $next $master]"
    }
  }
  puts "clock leaves upsized: [dict size $done]"
}

# The hold repair picks the delay cell with the most delay, so a path that
# lacks a few ps at FF may take an HB4xp67, about 35 ps at FF and over 110
# ps at SS. On R20b's line inputs this spent the setup window (R20).
# Each delay cell on a path under the setup margin is stepped down, HB4 to
# HB3 and so on, while every path through it keeps the hold margin (ps).
proc trim_hold_cells {margin setup} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $setup -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      if {[regexp {^HB[2-4]xp67_} [get_property $inst ref_name]]} {
        dict set cells [get_full_name $inst] 1
      }
    }
  }
  set steps 0
  foreach name [dict keys $cells] {
    set inst [get_cells $name]
    set out [get_pins $name/Y]
    while {[regexp {^HB([2-4])xp67_ASAP7_75t_(.+)$} [get_property $inst ref_name] master n vt]} {
      set before [get_property $out slack_max]
      replace_cell $inst HB[expr {$n - 1}]xp67_ASAP7_75t_$vt
      if {[get_property $out slack_min] < $margin || [get_property $out slack_max] <= $before} {
        replace_cell $inst $master
        break
      }
      incr steps
    }
  }
  puts "delay cells on setup misses: [dict size $cells], steps down: $steps"
}

set before [net_shapes]
set masters_before [cell_masters]
global_route -start_incremental

# The nets that the repair makes have no parasitics until they are routed
# (EST-0027), so it works to a setup margin of its own (ps): R20's line
# inputs read +0.3 ps here and -12.6 ps at sign-off on their new wires (R23).
set eco_setup_margin 20
repair_design -max_wire_length $max_wire_length -slew_margin 20 -cap_margin 20
upsize_clock_leaves 55
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin -max_buffer_percent $hold_buffer_percent
trim_hold_cells $hold_margin $eco_setup_margin
set_dont_use $dont_use
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp

foreach corner {SS FF} {
  puts "after repair, corner $corner"
  puts [format "setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Cells that the repair did not add or resize keep their places: they are
# locked while the new and resized ones are legalized. Unlocked, the
# legalizer moved neighbours, and the incremental route then found
# 901,954 markers in its first pass (runs/r05).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} continue
  if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "cells locked for legalization: [llength $locked]"
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set after [net_shapes]
set touched_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  lappend touched_nets $net
}
puts "nets whose pins the repair changed or moved: [llength $touched_nets]"
global_route -end_incremental -congestion_report_file $reports/congestion_${eco_to}.rpt

# ----------------------------------------------------------------------------
# Route again
# ----------------------------------------------------------------------------

# Every wire comes off and the router works from the incremental guides.
# With the changed nets' wires alone taken off, its first pass reported
# broken connectivity on about 10,900 nets, most of them untouched, and
# crashed, twice (runs/r18).
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}

detailed_route -output_drc $reports/${eco_to}_drc.rpt -droute_end_iter $::env(DRT_PASSES) -verbose 1

global_connect
check_supplies
report_chains
save_stage $eco_to
