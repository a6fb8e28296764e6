# ============================================================================
# pdn.tcl : power grid, pins on M6 at the slice and M9 at the top
# ============================================================================

source flow/settings.tcl

read_stage tap

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

if {$level eq "tme_slice"} {
  set pin_layer M6
  set straps    $grid_core
} else {
  set pin_layer M9
  set straps    [concat $grid_core $grid_top]
}

define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch offset} $straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {$level eq "tme_top"} {
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# SRAM supply pins are M4 rails: the core grid's M5 straps cross them.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# Slice supply pins are M6 straps: the top's M7 straps cross them.
if {$level eq "tme_top"} {
  define_pdn_grid -name slice -macro -cells $top_slice_master -voltage_domains CORE
  add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supplies

# The kit gives M8 and M9 no resistance, which the grid checker needs. These
# are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file $reports/grid_$net.rpt]} {
    error "$net grid is not connected, see $reports/grid_$net.rpt"
  }
}

save_stage pdn
