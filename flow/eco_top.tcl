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
eco_spare_flops
set reach [ord::microns_to_dbu 15]

# Slice results and the places of their pins
set results {}
foreach inst [$block getInsts] {
  if {![string match $top_slice_pattern [$inst getName]]} continue
  set pin [$inst findITerm result_collision]
  if {[$pin getNet] eq "NULL"} {
    eco_connect $pin [eco_net]
  }
  set box [$pin getBBox]
  lappend results [list [$pin getNet] [$box xCenter] [$box yMin]]
}
if {[llength $results] != 4} {
  error "[llength $results] slices found, not 4"
}

set centre_x 0
set centre_y 0
foreach entry $results {
  set centre_x [expr {$centre_x + [lindex $entry 1] / 4}]
  set centre_y [expr {$centre_y + [lindex $entry 2] / 4}]
}

# A spare flop on the model's clock serves where one is free, and a new
# flop on the model's leaf otherwise. The synchronizer's stages are always
# new, so that they shift in together.
set synchronizer {u_regs.u_axi_error_event.u_toggle_sync.stage1 u_regs.u_axi_error_event.u_toggle_sync.q}
set map [dict create]
set flops [dict create]
set fresh {}
foreach {model name} $new_registers {
  set template [eco_register $model]
  set suffix [string range [$template getName] [string length [eco_escaped $model]] end]
  set flop ""
  # The event's core side reads the slices' results, so its flops are the
  # spares nearest the middle of the slice row.
  set near ""
  if {$model in {u_regs.u_axi_error_event.pending u_regs.u_axi_error_event.toggle}} {
    set near [list $centre_x $centre_y]
  }
  if {$model ni $synchronizer} {
    set flop [eco_spare_flop $template [eco_escaped $name]$suffix $near]
  }
  if {$flop eq ""} {
    set flop [eco_flop $template [eco_escaped $name]$suffix]
    lappend fresh $model
  }
  dict set flops $model $flop
  dict set map [[$template findITerm QN] getNet] [[$flop findITerm QN] getNet]
}

# ----------------------------------------------------------------------------
# Collision pulse
# ----------------------------------------------------------------------------

# The collision pulse is the OR of the slices' results. It takes the place
# of the AXI error register, whose inverted output the event logic reads.

# Repeaters spaced evenly on the straight line between two places, each
# driving the next; returns the last one's net.
proc repeaters {net from to spacing} {
  lassign $from x0 y0
  lassign $to x1 y1
  set count [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / $spacing)}]
  for {set i 1} {$i <= $count} {incr i} {
    set net [eco_cell BUFx4_ASAP7_75t_R Y [dict create A $net]]
    set gate [[eco_driver $net] getInst]
    set share [expr {double($i) / ($count + 1)}]
    $gate setLocation [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]
    lappend ::eco_beside $gate
  }
  return $net
}

# A repeater every 50 um keeps the wire delay near linear in its length.
# The results of each side of the event's flops are ORed from the far
# slice inwards, each gate with a buffer beside its slice's pin.
set spacing [ord::microns_to_dbu 50]
set below   [ord::microns_to_dbu 3.0]
set event   [[dict get $flops u_regs.u_axi_error_event.pending] getLocation]
set sides {}
foreach side {east west} {
  set members {}
  foreach entry $results {
    set east [expr {[lindex $entry 1] > [lindex $event 0]}]
    if {$east == ($side eq "east")} {
      lappend members [linsert $entry end [expr {abs([lindex $entry 1] - [lindex $event 0])}]]
    }
  }
  set collision ""
  set place ""
  foreach entry [lsort -integer -decreasing -index 3 $members] {
    lassign $entry result x y
    set here [list $x [expr {$y - $below}]]
    set gates {}
    if {$collision eq ""} {
      set joined $result
    } else {
      set collision [repeaters $collision $place $here $spacing]
      set joined [eco_cell OR2x2_ASAP7_75t_R Y [dict create A $result B $collision]]
      lappend gates $joined
    }
    set collision [eco_cell BUFx4_ASAP7_75t_R Y [dict create A $joined]]
    lappend gates $collision
    foreach net $gates {
      set gate [[eco_driver $net] getInst]
      $gate setLocation {*}$here
      lappend ::eco_beside $gate
    }
    set place $here
  }
  if {$collision ne ""} {
    lappend sides [repeaters $collision $place $event $spacing]
  }
}
if {[llength $sides] == 2} {
  set collision [eco_cell OR2x2_ASAP7_75t_R Y [dict create A [lindex $sides 0] B [lindex $sides 1]]]
} else {
  set collision [lindex $sides 0]
}
set no_collision [eco_cell INVx2_ASAP7_75t_R Y [dict create A $collision]]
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

# The copied gates of the event's core side stay beside their flop: the
# collision pulse arrives late, and their other inputs come from flops.
foreach {model name} $new_registers {
  set template [eco_register $model]
  set first [llength $::eco_added]
  clone_into [dict get $flops $model] [[$template findITerm D] getNet] $map
  if {$model in {u_regs.u_axi_error_event.pending u_regs.u_axi_error_event.toggle}} {
    foreach gate [lrange $::eco_added $first end] {
      $gate setLocation {*}[[dict get $flops $model] getLocation]
      lappend ::eco_beside $gate
    }
  }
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

# Scan: spare flops keep their chain places. Each new flop shifts in after
# its model, and the synchronizer's two stages together after the model's
# second stage.
foreach model $fresh {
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
