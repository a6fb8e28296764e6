# ============================================================================
# groute.tcl : global route and repair on its parasitics
# ============================================================================

source flow/settings.tcl

read_stage cts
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
foreach corner {SS FF} {
  puts "global route, corner $corner"
  puts [format "setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# The routes before repair, to read when the repair does not end
report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/groute_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $reports/groute_hold.rpt
save_stage groute_unrepaired

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# GROUTE_REPAIR=0 leaves the repair to the stage on extracted parasitics,
# for a level whose repair here makes no progress. 2 repairs slew, load and
# hold but not setup: the top's setup misses are clock-gate enables and
# slice ports, on which setup repair made no progress in 55 minutes
# (runs/r08), while its slew misses (7,823 pins in R09) had no repair.
# The incremental route takes -allow_congestion as the first route did:
# without it, the top's incremental route after repair stopped on GRT-0232
# at 34 overflows (runs/r12), which the detailed router clears.
if {$::env(GROUTE_REPAIR)} {
  global_route -start_incremental -allow_congestion
  # A margin on slew and load: in R11c, 224 pins were over the slew limit
  # after routing on nets that were under it here, such as an INVx1 that
  # drives about 86 um to the staging channel (runs/r11).
  repair_design -max_wire_length $max_wire_length -slew_margin 20 -cap_margin 20
  if {$::env(GROUTE_REPAIR) == 1} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  }
  # Hold buffers may be the kit's delay cells, which the platform otherwise
  # keeps out; a chain link between neighbouring flops needs one each.
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  set_dont_use $dont_use

  # Wire repeaters in crowded rows may need the wide window of placement.
  legalize
  check_placement -verbose
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair.rpt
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

