# ============================================================================
# tme_top.func.sdc : top constraints, functional mode
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks fab_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the clock multiplexers pass core_clk and fab_clk, the
# reset synchronizers follow their inputs, and every scan mux is held off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Core clock ports, against the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# ingest, AXI4-Stream slave
set ingest_in  [get_ports -filter "direction == input"  s_axis_*]
set ingest_out [get_ports -filter "direction == output" s_axis_*]

set_input_delay  {*}$core -max 470 $ingest_in
set_input_delay  {*}$core -min 0   $ingest_in
set_output_delay {*}$core -max 470 $ingest_out
set_output_delay {*}$core -min 0   $ingest_out

# store port, AXI4 master
set store_in  [get_ports -filter "direction == input"  m_axi_*]
set store_out [get_ports -filter "direction == output" m_axi_*]

set_input_delay  {*}$core -max 530 $store_in
set_input_delay  {*}$core -min 0   $store_in
set_output_delay {*}$core -max 530 $store_out
set_output_delay {*}$core -min 0   $store_out

# Chains 0 to 18 shift through core-domain flops. Their ends carry no data in
# this mode and keep the shift share of the period (25%).
set core_scan_in  [get_ports {
    scan_in[0]   scan_in[1]   scan_in[2]   scan_in[3]   scan_in[4]
    scan_in[5]   scan_in[6]   scan_in[7]   scan_in[8]   scan_in[9]
    scan_in[10]  scan_in[11]  scan_in[12]  scan_in[13]  scan_in[14]
    scan_in[15]  scan_in[16]  scan_in[17]  scan_in[18]}]
set core_scan_out [get_ports {
    scan_out[0]  scan_out[1]  scan_out[2]  scan_out[3]  scan_out[4]
    scan_out[5]  scan_out[6]  scan_out[7]  scan_out[8]  scan_out[9]
    scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
    scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]

set_input_delay  {*}$core -max 294 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 294 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# ----------------------------------------------------------------------------
# Fabric clock ports, against the mean clock arrival
# ----------------------------------------------------------------------------

set fabric [at_mean_arrival fab_clk]

# control, AHB-Lite slave, and interrupt
set control_in  [get_ports -filter "direction == input"  ahb_*]
set control_out [get_ports -filter "direction == output" {ahb_* irq}]

set_input_delay  {*}$fabric -max 1250 $control_in
set_input_delay  {*}$fabric -min 0    $control_in
set_output_delay {*}$fabric -max 1250 $control_out
set_output_delay {*}$fabric -min 0    $control_out

# Chain 19 shifts through the fabric domain.
set_input_delay  {*}$fabric -max 625 [get_ports {scan_in[19]}]
set_input_delay  {*}$fabric -min 0   [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -max 625 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0   [get_ports {scan_out[19]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# core_rst_n and fab_rst_n are asserted without a clock and reach only the
# asynchronous clears of their reset synchronizers. The bound keeps the pin
# to the clear within one core period, and removal is left to the
# synchronizer, which releases on its own clock.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and fab_clk
# ----------------------------------------------------------------------------

# Every crossing ends on the first flop of a synchronizer or on a payload
# register that loads two destination edges after its synchronized request
# or acknowledge. One core period of data path bounds the skew between the
# bits, and hold is meaningless between asynchronous clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fab_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk]  -to [get_clocks core_clk]
