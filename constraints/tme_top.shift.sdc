# ============================================================================
# tme_top.shift.sdc : top constraints, scan shift mode
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: both clock multiplexers pass scan_clk, the resets are held off,
# and every scan flop takes SI.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# With scan_en at 1 every scan flop takes SI, so its D input is not
# captured in this mode. The kit's SDFH cells carry an unconditional check
# on D beside the ones for SE low, which would time the functional paths
# between the core and fabric domains as one clock here. Only the D pins of
# the scan flops are cut; SI, SE, the reset synchronizers and the SRAM
# inputs keep their checks. The scan shift simulation flushes every chain
# with the functional logic live, which fails if any flop takes D. The
# synthesized netlist has no scan flops yet, so there is nothing to cut.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
if {[llength $scan_flops]} {
  # D of every scan flop, which scan_en deselects in this mode
  set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM models have a typical view only, so their delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Ports, against the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# Every data, reset and chain port is timed against the scan clock, with
# 2.5 ns outside the block.
set shift_in [get_ports -filter "direction == input" {s_axis_* m_axi_* ahb_* core_rst_n fab_rst_n scan_in*}]

set_input_delay  {*}$shift -max 2500 $shift_in
set_input_delay  {*}$shift -min 0    $shift_in
set_output_delay {*}$shift -max 2500 [all_outputs]
set_output_delay {*}$shift -min 0    [all_outputs]
