# ============================================================================
# fix.tcl : last repair on the routed slice, changed nets rerouted
# ============================================================================

source flow/settings.tcl
source flow/eco_lib.tcl

# The stage runs twice, from the repair on extracted parasitics and then
# from its own first round, because a split leaf moves the clock of the
# flops around it only once its nets are routed (R23b).
set fix_from $::env(FIX_FROM)
set fix_to   $::env(FIX_TO)

# Parasitics come from a session of their own (fix_extract.tcl): extracted
# here, the router's patches would be lost from every net that keeps its
# wires (R20c).
# The port budgets' reference register is picked when the constraints are
# read, so the parasitics come first. Read the other way round, an input
# path read +8.6 ps here and -5.7 ps in the final report (R23c).
read_stage $fix_from
read_corners
read_spef $build/${fix_to}_before.spef
read_constraints_after_tree $sdc_func
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment
eco_init $fix_to

foreach corner {SS FF} {
  puts "before, corner $corner"
  puts [format "setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# ----------------------------------------------------------------------------
# Wide clock leaves
# ----------------------------------------------------------------------------

# A leaf whose flops spread over about 50 um keeps a slew near the limit
# whatever its buffer (R23: 74.4 ps at TT after a BUFx16f). Its flops are
# split at the median x, and the western half gets a buffer of its own,
# fed from the leaf's own input net. Each buffer stands at the middle of its
# flops.
proc centre_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc split_clock_leaves {limit} {
  set block [eco_block]
  set leaves [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $limit} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set leaf [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      dict set leaves [$leaf getName] $leaf
    }
  }
  dict for {name leaf} $leaves {
    if {![regexp {^BUF} [[$leaf getMaster] getName]]} continue
    set output [[$leaf findITerm Y] getNet]
    set input  [[$leaf findITerm A] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {[llength $sinks] < 4} continue
    set sinks [lsort -command {apply {{a b} {
      expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $sinks]
    set half [expr {[llength $sinks] / 2}]
    set west [lrange $sinks 0 [expr {$half - 1}]]
    set east [lrange $sinks $half end]

    set buffer [odb::dbInst_create $block [$leaf getMaster] [eco_name]]
    set net [odb::dbNet_create $block [eco_name]_net]
    $net setSigType CLOCK
    eco_touch $net
    eco_touch $input
    eco_touch $output
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    foreach iterm $west {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [centre_of $west] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lassign [centre_of $east] x y
    $leaf setLocation $x $y
    lappend ::eco_added $buffer
    lappend ::fix_moved $leaf
    puts "clock leaf $name: [llength $west] flops to [$buffer getName], [llength $east] stay"
  }
}

# Global route's incremental mode opens before any change, so that it sees
# every net that the split and the repair make or change. Opened after them
# (R23d), it rerouted only the nets of cells that legalization moved, and
# two new hold buffers' outputs were left without guide and wire.
global_route -start_incremental

set fix_moved {}
split_clock_leaves 58

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Cells and their nets before the repair, to find what it adds
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Extraction here read within about 1 ps of sign-off's hold on R23, so a
# small hold margin serves. The new nets are timed without wires, which cost
# an input path 11 ps of setup in the first try (R23b).
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 3 -setup_margin 20 -max_buffer_percent 1
set_dont_use $dont_use

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name]} {
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      lappend fix_moved $inst
    }
    continue
  }
  lappend eco_added $inst
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
}
foreach inst $fix_moved {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      eco_touch [$iterm getNet]
    }
  }
}

foreach corner {SS FF} {
  puts "after repair, corner $corner"
  puts [format "setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# ----------------------------------------------------------------------------
# Place and route the changed nets
# ----------------------------------------------------------------------------

# Only new and moved cells are legalized; the rest keep their places.
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $eco_added || $inst in $fix_moved} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_report_counts

global_connect
set eco_drc_report ${fix_to}_drc.rpt
eco_route $::env(DRT_PASSES)

global_connect
check_supplies
report_chains
save_stage $fix_to
