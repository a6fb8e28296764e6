# ============================================================================
# cts.tcl : clock trees, SRAM clock pins, timing repair
# ============================================================================

source flow/settings.tcl

read_stage placed
read_corners
read_constraints $sdc_func
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

set db    [ord::get_db]
set block [ord::get_db_block]

# Shift paths need hold repair too, so the enable stays free.
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on the macro tree, early against the
# flops beside them. Their clock pins come off now and get a buffer of their
# own on the register tree after it is built.
set srams {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend srams [list $inst [$pin getNet]]
  $pin disconnect
}
puts "SRAM clock pins detached: [llength $srams]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# Buffers of the tree below a net, reached through buffers alone: the SRAM
# must not land behind a clock gate.
proc tree_buffers {net} {
  set found {}
  set front [list $net]
  while {[llength $front]} {
    set front [lassign $front net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      lappend found $inst
      lappend front $out
    }
  }
  return $found
}

# Clock gates have a CLK pin too, and their leaves come early.
proc drives_flops {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
        [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# Each SRAM clock pin gets a buffer beside it, driven from the net that
# feeds the nearest leaf buffer, so the SRAM is clocked with the flops of
# that leaf. Hung on the leaf's own net instead (R01 to R10), it came 54 ps
# after the flops that drive it at FF (the leaf's load and 25 um of wire),
# which the hold repair then padded on the SRAM inputs (runs/r11).
set sram_buffer [$db findMaster [lindex $clock_buffers end]]
set index 0
foreach entry $srams {
  lassign $entry sram net
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] ok pin_x pin_y
  set best ""
  set best_distance 0
  foreach buffer [tree_buffers $net] {
    if {![drives_flops $buffer]} continue
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer below [$net getName] for [$sram getName]"
  }
  set feed [[$best findITerm A] getNet]

  # Outside the pin keep-out, on the pin's row
  set clear [ord::microns_to_dbu [expr {$slice_pin_keepout + 0.5}]]
  if {[$sram getOrient] eq "MY"} {
    set x [expr {$pin_x + $clear}]
  } else {
    set x [expr {$pin_x - $clear - [$sram_buffer getWidth]}]
  }
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set leaf [odb::dbNet_create $block clk_sram_$index]
  $leaf setSigType CLOCK
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  puts [format "%-40s on %-18s beside %-30s from %s" [$sram getName] [$buffer getName] [$best getName] [$feed getName]]
  incr index
}
global_connect

# ----------------------------------------------------------------------------
# Scan chains in clock order
# ----------------------------------------------------------------------------

read_constraints_after_tree $sdc_func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

source flow/restitch.tcl
restitch_by_window

# ----------------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_min_period

repair_clock_nets
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
# Hold buffers may be the kit's delay cells, which the platform otherwise
# keeps out; a chain link between neighbouring flops needs one each.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_supplies
report_chains
save_stage cts

estimate_parasitics -placement
foreach corner {SS FF} {
  puts "corner $corner"
  puts [format "setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -digits 1
report_clock_skew -digits 1
