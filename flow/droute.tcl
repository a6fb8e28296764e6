# ============================================================================
# droute.tcl : detailed route and its checks
# ============================================================================

source flow/settings.tcl

read_stage grouted
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The slice's first full route left 15,700 markers after two passes at
# about 20 minutes a pass on four threads, so the passes are capped by
# level and the markers that remain are reported as they stand.
set droute_iterations $::env(DRT_PASSES)

detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log \
  -droute_end_iter $droute_iterations -verbose 1

# The kit's technology LEF carries no antenna rules, so this finds nothing
# by construction; it stays to show that.
check_antennas -report_file $reports/antenna.rpt

global_connect
check_supplies
save_stage routed
