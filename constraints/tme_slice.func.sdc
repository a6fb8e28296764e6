# ============================================================================
# tme_slice.func.sdc : slice constraints, functional mode
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift enable is low in functional mode, so scan muxes and clock gate test
# enables are held off.
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival core_clk]

# Data ports: the top's launch or capture flop and its strip wire take 70%
# of the period (823 ps) and the slice keeps the rest.
set data_in  [get_ports -filter "direction == input"  {line_* cand_* retire_* pointer_*}]
set data_out [get_ports -filter "direction == output" {line_* cand_* store_* result_*}]

# line bus, candidate return, retire and pointer inputs
set_input_delay  {*}$core -max 823 $data_in
set_input_delay  {*}$core -min 0   $data_in

# slot credits, candidate requests, store and result outputs
set_output_delay {*}$core -max 823 $data_out
set_output_delay {*}$core -min 0   $data_out

# Synchronized reset: the top retimes it in a register beside the pin, so
# the top takes 300 ps and the slice's own fanout tree keeps the rest.
set_input_delay  {*}$core -max 300 [get_ports rst_n]
set_input_delay  {*}$core -min 0   [get_ports rst_n]

# Scan chain ends carry no data in this mode. They are timed at half the
# period so that no endpoint is left unconstrained.
set_input_delay  {*}$core -max 588 [get_ports scan_in*]
set_input_delay  {*}$core -min 0   [get_ports scan_in*]
set_output_delay {*}$core -max 588 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]
