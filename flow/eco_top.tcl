# ============================================================================
# eco_top.tcl : ECO 2, sticky collision status bit and its enable
# ============================================================================

source flow/settings.tcl
source flow/eco_lib.tcl

read_db $::env(ECO_START)
read_corners
read_constraints_after_tree $sdc_func
read_spef [file rootname $::env(ECO_START)].spef
source $platform/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.10
eco_init eco2

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

proc output_net {name} {
  return [[[eco_register $name] findITerm QN] getNet]
}

# New registers: each takes the master, clock leaf, shift enable and flop
# kind of the register it is modelled on.
set new_registers {
  u_regs.u_axi_error_event.pending              u_regs.u_collision_event.pending
  u_regs.u_axi_error_event.toggle               u_regs.u_collision_event.toggle
  u_regs.u_axi_error_event.u_toggle_sync.stage1 u_regs.u_collision_event.u_toggle_sync.stage1
  u_regs.u_axi_error_event.u_toggle_sync.q      u_regs.u_collision_event.u_toggle_sync.q
  u_regs.u_axi_error_event.toggle_seen          u_regs.u_collision_event.toggle_seen
  u_regs.sticky[2]                              u_regs.sticky[3]
  u_regs.irq_enable[3]                          u_regs.irq_enable[4]
}

# ----------------------------------------------------------------------------
# Timing before the change
# ----------------------------------------------------------------------------

set changed_pins [list [[eco_register u_regs.ahb_hrdata\[6\]] findITerm D] [[eco_register u_regs.irq] findITerm D]]
set changed_pins [lmap iterm $changed_pins {sta::find_pin "[[$iterm getInst] getName]/D"}]
report_checks -path_delay max -corner SS -to $changed_pins -format end -digits 1
report_checks -path_delay min -corner FF -to $changed_pins -format end -digits 1

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
eco_spares
set reach [ord::microns_to_dbu 15]

# New flops on their models' leaves
set map [dict create]
set flops [dict create]
foreach {model name} $new_registers {
  set template [eco_register $model]
  set suffix [string range [$template getName] [string length [eco_escaped $model]] end]
  set flop [eco_flop $template [eco_escaped $name]$suffix]
  dict set flops $model $flop
  dict set map [[$template findITerm QN] getNet] [[$flop findITerm QN] getNet]
}

# The collision pulse is the OR of the slices' results. It takes the place
# of the AXI error register, whose inverted output the event logic reads.
set slices {}
foreach inst [$block getInsts] {
  if {[string match $top_slice_pattern [$inst getName]]} { lappend slices [$inst getName] }
}
set results {}
foreach name [lsort $slices] {
  set pin [[$block findInst $name] findITerm result_collision]
  if {[$pin getNet] eq "NULL"} {
    set net [eco_net]
    eco_connect $pin $net
  }
  lappend results [list [$pin getNet] neg 0]
}
if {[llength $results] != 4} {
  error "[llength $results] slices found, not 4"
}
set no_collision [eco_polarity [eco_and $results $reach] pos $reach]
dict set map [output_net u_store_port.axi_error] $no_collision

# The clear of bit 6 and the enable's write take data bit 6.
dict set map [output_net u_regs.wdata_q\[5\]] [output_net u_regs.wdata_q\[6\]]

# Each new register's next state is its model's, with the mapped nets.
proc clone_into {flop net map} {
  array unset ::eco_clones
  set names [dict create]
  dict for {old new} $map { dict set names [$old getName] $new }
  eco_connect [$flop findITerm D] [eco_clone $net $names]
}

foreach {model name} $new_registers {
  set template [eco_register $model]
  clone_into [dict get $flops $model] [[$template findITerm D] getNet] $map
}

# STATUS[6] and IRQ_ENABLE[6] read back as bit 5 does, with the register's
# data bit 6.
set read_map $map
foreach {model name} {
  u_regs.ahb_hrdata[5]      u_regs.ahb_hrdata[6]
  u_regs.core_data[5]       u_regs.core_data[6]
  u_regs.store_base_copy[5] u_regs.store_base_copy[6]
} {
  dict set read_map [output_net $model] [output_net $name]
}
set hrdata [eco_register u_regs.ahb_hrdata\[6\]]
set old_read [[$hrdata findITerm D] getNet]
clone_into $hrdata [[[eco_register u_regs.ahb_hrdata\[5\]] findITerm D] getNet] $read_map
set freed [eco_sweep [list $old_read]]

# The interrupt: its next state ORed with a copy in which the collision
# bit and enable stand for axi_error's
set irq [eco_register u_regs.irq]
set irq_next [[$irq findITerm D] getNet]
array unset ::eco_clones
set irq_map [dict create]
foreach model {u_regs.sticky[2] u_regs.irq_enable[3]} {
  dict set irq_map [[[eco_register $model] findITerm QN] getNet] [[[dict get $flops $model] findITerm QN] getNet]
}
set names [dict create]
dict for {old new} $irq_map { dict set names [$old getName] $new }
set irq_added [eco_clone $irq_next $names]
lassign [eco_centre [list $irq_next]] x y
eco_connect [$irq findITerm D] [eco_gate OR [list $irq_next $irq_added] $x $y $reach]

eco_tie_kept $freed

# Scan: each new flop shifts in after its model, and the synchronizer's
# two stages together after the model's second stage.
set synchronizer {u_regs.u_axi_error_event.u_toggle_sync.stage1 u_regs.u_axi_error_event.u_toggle_sync.q}
foreach {model name} $new_registers {
  if {$model in $synchronizer} continue
  eco_chain_insert [eco_register $model] [list [dict get $flops $model]]
}
eco_chain_insert [eco_register [lindex $synchronizer 1]] [lmap model $synchronizer {dict get $flops $model}]
eco_report_counts

# ----------------------------------------------------------------------------
# Place and route the change
# ----------------------------------------------------------------------------

global_connect
eco_place
report_chains
eco_route $::env(DRT_PASSES)

# ----------------------------------------------------------------------------
# Timing after the change
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set new_pins [get_pins -quiet eco2_*/Y]
report_checks -path_delay max -corner SS -to $changed_pins -format end -digits 1
report_checks -path_delay max -corner SS -through $new_pins -format end -group_path_count 10 -digits 1
report_checks -path_delay max -corner SS -through $new_pins -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner FF -through $new_pins -format end -group_path_count 10 -digits 1

global_connect
check_supplies
save_stage eco_change
