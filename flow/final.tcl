# ============================================================================
# final.tcl : fill, final database, netlist, DEF and parasitics
# ============================================================================

source flow/settings.tcl

read_stage $::env(FINAL_FROM)
read_libraries SS

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

# A scan_out port tied low before stitching could keep its tie behind a port
# buffer. The buffer then drives a net of the port's name that no longer
# reaches the port, which a netlist reader takes for a second driver.
set stale {}
foreach net [$block getNets] {
  if {![string match {scan_out*} [$net getName]] || [llength [$net getBTerms]]} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  set tie [driver_of $input]
  if {$tie eq "" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} continue
  if {[llength [$input getITerms]] != 2} continue
  lappend stale [list $net $buffer $input [$tie getInst]]
}
foreach entry $stale {
  lassign $entry net buffer input tie
  puts "removed stale tie of [$net getName]: [$tie getName], [$buffer getName]"
  odb::dbInst_destroy $tie
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $input
  odb::dbNet_destroy $net
}

# Spare tie cells share their net's name, which Verilog forbids.
foreach net [$block getNets] {
  if {[string match spare_tie_* [$net getName]] && [$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The slice's keep-outs at the macro pin edges come off first: unfilled,
# they cut the n-well of a row from its end cap (145 wells without a tap in
# R11b).
if {$level eq "tme_slice"} {
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
}

# Each row's implant needs fill of its own flavour.
set fill_masters {}
foreach cell $filler_cells {
  foreach flavour $flavours {
    lappend fill_masters [regsub {_R$} $cell _$flavour]
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# Database and DEF first, because extraction drops the router's patches.
save_stage final
write_def $build/final.def
write_verilog $build/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
if {![file exists $build/final.spef] || [file size $build/final.spef] == 0} {
  error "extraction wrote no parasitics"
}
