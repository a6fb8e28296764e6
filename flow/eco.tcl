# ============================================================================
# eco.tcl : repair on extracted parasitics, incremental route
# ============================================================================

source flow/settings.tcl

read_stage routed
read_corners
read_constraints_after_tree $sdc_func
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
read_spef $build/eco_before.spef

foreach corner {SS FF} {
  puts "routed, corner $corner"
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
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

set before [net_shapes]
global_route -start_incremental

repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use

# Cells that were not changed keep their places.
detailed_placement -max_displacement {2000 400}
check_placement -verbose

set after [net_shapes]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "nets to route again: $touched"

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# ----------------------------------------------------------------------------
# Incremental detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(DRT_PASSES) -verbose 1

global_connect
check_supplies
report_chains
save_stage eco
