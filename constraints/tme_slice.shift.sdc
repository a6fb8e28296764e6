# ============================================================================
# tme_slice.shift.sdc : slice constraints, scan shift mode
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift enable is high for the whole shift, so every scan flop takes SI and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM models have a typical view only, so their delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, against the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# Every port keeps the functional split: 70% of the period outside the slice,
# which covers the top's 2.5 ns at its pins and the strip wires.
set shift_in [get_ports -filter "direction == input" {line_* cand_* retire_* pointer_* rst_n scan_in*}]

set_input_delay  {*}$shift -max 7000 $shift_in
set_input_delay  {*}$shift -min 0    $shift_in
set_output_delay {*}$shift -max 7000 [all_outputs]
set_output_delay {*}$shift -min 0    [all_outputs]
