# ============================================================================
# cts_repair.tcl : top scan order and repair against the aimed tree
# ============================================================================

source flow/settings.tcl

read_stage cts_aimed
read_corners
read_constraints_after_tree $sdc_func
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

# Shift paths need hold repair too, so the enable stays free.
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment

# ----------------------------------------------------------------------------
# Scan chains in clock order
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source flow/restitch.tcl
restitch_by_window

# ----------------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_min_period

repair_design -max_wire_length $max_wire_length
# No setup repair here. On the spread strip of R08b such a repair, facing
# 3,386 failing endpoints (clock-gate enables whose gates were clocked
# about 450 ps before their launching registers), had not passed its first
# 200 in 55 minutes. With one multiplexer a clock and the slices hung on
# time (R17), the tree stage reads -181.0 ps at SS on 348 endpoints: the
# compressor's match entries, whose clock-gate enables and stored words
# end some 25 gates after the input FIFO's head registers, and a scan
# input crossing the strip to slice 3. A repair of those ran 56 minutes
# without reaching its second progress line, and was stopped. Setup is read
# and left as it stands after the tree.
# Hold buffers may be the kit's delay cells, which the platform otherwise
# keeps out; a chain link between neighbouring flops needs one each.
# The repair reads the tree on the placement estimate, not on the routed
# arrivals that it was aimed on. With the clock nets read from the trial
# route instead, it found 6,007 endpoints and had not ended its first pass
# after 70 minutes, so the routed skew is left to the repair at global route.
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
