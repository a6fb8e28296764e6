# ============================================================================
# cts_top.tcl : top clock trees, macro and slice clocks
# ============================================================================

source flow/settings.tcl

read_stage placed
read_corners
read_constraints $sdc_func
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

set block [ord::get_db_block]

# Shift paths need hold repair too, so the enable stays free.
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment

# ----------------------------------------------------------------------------
# One clock multiplexer a clock
# ----------------------------------------------------------------------------

# The tree builder clones a gate on a clock whose loads lie far apart (its
# clock gate cloning), and it took the core clock multiplexer for one: in
# R15 a clone at x 418 um drove 5,103 registers and 47 gates and macros.
# core_clk then got an H-tree of its own ahead of the two multiplexers, 246
# ps to their inputs, and the two trees below them were balanced with 67
# delay buffers. The builder leaves a fixed gate alone, so both clock
# multiplexers are locked while it runs.
set clock_muxes {}
foreach mux_name {u_core_clock_mux.u_mux u_fab_clock_mux.u_mux} {
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    error "no clock multiplexer $mux_name"
  }
  $mux setPlacementStatus LOCKED
  lappend clock_muxes $mux
}

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder puts SRAMs and slices on one macro tree, and balancing
# the slices' own insertion there lengthens every register's clock. Their
# clock pins come off now and go onto the built tree where its arrival suits
# them.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macros [list $inst [$pin getNet]]
  $pin disconnect
}
puts "macro clock pins detached: [llength $macros]"

# ----------------------------------------------------------------------------
# Core reset synchronizer in the middle of its loads
# ----------------------------------------------------------------------------

# The core reset reaches every core register of the top and the four
# slices' rst_n pins, which lie along the whole strip. In R12 the
# synchronizer sat near its port, and its release reached slice 1 through
# 15 buffers and an inverter across the strip: 907 ps from its clock pin,
# the worst setup path of the top at -410.5 ps (runs/r12). Its two flops and
# the inverters of its tree move to the middle of the bounding box of the
# reset's loads, and the placement's buffer tree on the reset, built for
# the old place, is taken out, so that the repair below buffers the net
# again from the middle.
set reset_flops {}
foreach name {u_core_reset_sync.u_stage1 u_core_reset_sync.u_stage2} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no core reset synchronizer flop $name"
  }
  lappend reset_flops $inst
}
set reset_cells $reset_flops
set reset_buffers {}
set reset_sinks {}
set front {}
foreach iterm [[[[lindex $reset_flops 0] findITerm QN] getNet] getITerms] {
  if {[$iterm isInputSignal] && [regexp {^INV} [[[$iterm getInst] getMaster] getName]]} {
    lappend reset_cells [$iterm getInst]
  }
}
lappend front [[[lindex $reset_flops 1] findITerm QN] getNet]
while {[llength $front]} {
  set front [lassign $front net]
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend reset_sinks [list [$box xMin] [$box yMin]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend reset_buffers [$inst getName]
      lappend front [[$inst findITerm Y] getNet]
      continue
    }
    if {[regexp {^INV} [[$inst getMaster] getName]]} {
      lappend reset_cells $inst
      lappend front [[$inst findITerm Y] getNet]
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { lassign [$inst getLocation] x y }
    lappend reset_sinks [list $x $y]
  }
}
if {![llength $reset_sinks]} {
  error "the core reset synchronizer drives no loads"
}
set x_min 1e12; set y_min 1e12; set x_max -1e12; set y_max -1e12
foreach point $reset_sinks {
  lassign $point x y
  set x_min [expr {min($x_min, $x)}]
  set y_min [expr {min($y_min, $y)}]
  set x_max [expr {max($x_max, $x)}]
  set y_max [expr {max($y_max, $y)}]
}
set reset_x [expr {round(($x_min + $x_max) / 2.0)}]
set reset_y [expr {round(($y_min + $y_max) / 2.0)}]
set offset 0
foreach inst $reset_cells {
  $inst setLocation [expr {$reset_x + $offset}] $reset_y
  $inst setPlacementStatus PLACED
  incr offset [ord::microns_to_dbu 1.0]
}
puts [format "core reset synchronizer: %d cells to (%.1f, %.1f) um, %d loads, %d placement buffers removed" \
  [llength $reset_cells] [microns $reset_x] [microns $reset_y] [llength $reset_sinks] [llength $reset_buffers]]
# remove_buffers with a name that matches nothing takes out every buffer,
# so each name is looked up first.
if {[llength $reset_buffers]} {
  if {[llength [get_cells $reset_buffers]] != [llength $reset_buffers]} {
    error "core reset buffers: [llength [get_cells $reset_buffers]] of [llength $reset_buffers] names found"
  }
  remove_buffers {*}$reset_buffers
}

# Without taps, repair_design buffered the reset's 1,990 loads as one chain
# of 25 repeaters along the strip, 1,434 ps from the synchronizer to slice
# 0 (R15). Each reset net's loads are split by 40 um of x, and each group
# gets a tap buffer at its centre, so the repair buffers a trunk of taps.
set reset_tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set reset_tap_width  [ord::microns_to_dbu 40.0]
set reset_taps 0
set reset_nets [list [[[lindex $reset_flops 1] findITerm QN] getNet]]
foreach inst $reset_cells {
  if {[regexp {^INV} [[$inst getMaster] getName]]} {
    lappend reset_nets [[$inst findITerm Y] getNet]
  }
}
foreach net $reset_nets {
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getInst] in $reset_cells} continue
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
    dict lappend groups [expr {$x / $reset_tap_width}] [list $iterm $x $y]
  }
  dict for {bin members} $groups {
    if {[llength $members] < 2} continue
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      incr sum_x $x
      incr sum_y $y
    }
    set tap [odb::dbInst_create $block $reset_tap_master reset_tap_$reset_taps]
    set output [odb::dbNet_create $block reset_tap_${reset_taps}_net]
    $tap setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $tap setPlacementStatus PLACED
    $tap setSourceType TIMING
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $output
    }
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $output
    incr reset_taps
  }
}
puts "core reset: $reset_taps tap buffers on [llength $reset_nets] nets"
legalize

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
foreach mux $clock_muxes {
  $mux setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[string match clone_*_u_*_clock_mux.u_mux [$inst getName]]} {
    error "the tree builder cloned a clock multiplexer: [$inst getName]"
  }
}

# ----------------------------------------------------------------------------
# Macro clock pins onto the tree
# ----------------------------------------------------------------------------

read_constraints_after_tree $sdc_func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Buffers and delay cells of the tree below a net, reached through them alone: no macro
# may land behind a clock gate.
proc tree_buffers {net} {
  set found {}
  set front [list $net]
  while {[llength $front]} {
    set front [lassign $front net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      lappend found $inst
      lappend front [[$inst findITerm Y] getNet]
    }
  }
  return $found
}

# Mean register clock arrival of a clock, in ps
proc register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} {
    error "no register arrival for $clock"
  }
  puts [format "mean register clock arrival %-10s %6.1f ps over %d registers" $clock [expr {$sum / $count}] $count]
  return [expr {$sum / $count}]
}

# A stage of master between a driver's output net and all its loads
proc insert_root_stage {driver master name} {
  set block [ord::get_db_block]
  set net [[$driver findITerm Y] getNet]
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [$driver getLocation] x y
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  $stage setSourceType TIMING
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$stage findITerm A] connect $net
  [$stage findITerm Y] connect $output
  return $stage
}

set delay_master HB4xp67_ASAP7_75t_L

# The slice's own insertion, from the slow view that the top is timed with
proc slice_insertion {} {
  global slice_views
  set file [open $slice_views/tme_slice_SS.lib]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "no max_clock_tree_path on the slice's clock pin"
  }
  return $value
}

# A chain of buffers every clock_chain_step from a tree buffer to the pin.
# Its delay is estimated as a buffer delay per step plus the wire (ps). R15's
# chains of BUFx12f every 91 um took 48 to 53 ps a stage at SS, where 25 ps
# a buffer had been assumed, so slices 2 and 3 were hung 66 and 159 ps late.
set clock_chain_master BUFx12f_ASAP7_75t_L
set clock_chain_step   100.0
set clock_chain_buffer 37.0
set clock_wire_delay   0.15

proc chain_delay {distance} {
  global clock_chain_step clock_chain_buffer clock_wire_delay
  if {$distance < $clock_chain_step / 2} {
    return [expr {$distance * $clock_wire_delay}]
  }
  return [expr {ceil($distance / $clock_chain_step) * $clock_chain_buffer + $distance * $clock_wire_delay}]
}

# ----------------------------------------------------------------------------
# Core register tree delay
# ----------------------------------------------------------------------------

# The slices' clock pins must be reached the slice's own insertion ahead of
# the top's registers. Slice 3 lies about 550 um from the core clock
# multiplexer, and no point of a tree balanced from the multiplexer is both
# early enough and near it (R15: slices 2 and 3 were hung 66 and 159 ps
# late on chains from buffers 395 and 575 um away). The slices hang on
# chains from the multiplexer itself, and delay cells at the root of the
# rest of the tree put the top's registers late enough for the farthest
# slice.
# The multiplexer drives one buffer, and the chains and delay stages hang
# below that: in a trial of this stage with the chains on the multiplexer
# itself, each chain added about 20 ps to every arrival of the tree.
set core_mux [$block findInst u_core_clock_mux.u_mux]
set core_root_net [[$core_mux findITerm Y] getNet]
set core_root [insert_root_stage $core_mux $clock_root_buffer core_root_buffer]
estimate_parasitics -placement
proc slice_pin_distance {inst} {
  global core_mux
  lassign [[$inst findITerm clk] getAvgXY] ok pin_x pin_y
  if {!$ok} {
    lassign [$inst getLocation] pin_x pin_y
  }
  lassign [$core_mux getLocation] x y
  return [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
}
set latest_slice 0.0
foreach entry $macros {
  set macro [lindex $entry 0]
  if {[[$macro getMaster] getName] ne $top_slice_master} continue
  set latest_slice [expr {max($latest_slice, [chain_delay [slice_pin_distance $macro]])}]
}
set root_arrival [get_property [sta::find_pin [$core_root getName]/Y] arrival_max_rise]
set core_arrival [register_arrival core_clk]
set core_needed  [expr {$root_arrival + $latest_slice + [slice_insertion] + 20.0}]
set core_stages 0
set core_stage_delay 0.0
if {$core_arrival < $core_needed} {
  insert_root_stage $core_root $delay_master core_delay_0
  estimate_parasitics -placement
  set core_stage_delay [expr {[register_arrival core_clk] - $core_arrival}]
  if {$core_stage_delay <= 0} {
    error "a core delay stage adds no delay"
  }
  set core_stages [expr {max(1, round(($core_needed - $core_arrival) / $core_stage_delay))}]
  for {set i 1} {$i < $core_stages} {incr i} {
    insert_root_stage $core_root $delay_master core_delay_$i
  }
  estimate_parasitics -placement
}
puts [format "core root: root buffer at %.1f ps, farthest slice chain %.1f ps, registers at %.1f ps for %.1f ps, %d delay stages of %.1f ps" \
  $root_arrival $latest_slice $core_arrival $core_needed $core_stages $core_stage_delay]

# ----------------------------------------------------------------------------
# Fabric tree delay
# ----------------------------------------------------------------------------

# In shift mode scan_clk drives both trees, and the fabric tree reached its
# registers about 500 ps before the core tree (runs/r09), so the fabric's
# shift ports and chains saw a skew that the core's did not. Delay cells at
# the fabric root bring its registers to the core registers' mean arrival.
# In the functional mode fab_clk is asynchronous to core_clk, and its ports
# are timed against its own mean arrival, so the delay costs nothing there.
set fabric_mux   [$block findInst u_fab_clock_mux.u_mux]
if {$fabric_mux eq "NULL"} {
  error "no fabric clock multiplexer"
}
set core_arrival   [register_arrival core_clk]
set fabric_arrival [register_arrival fab_clk]
set first [insert_root_stage $fabric_mux $delay_master fabric_delay_0]
estimate_parasitics -placement
set stage_delay [expr {[register_arrival fab_clk] - $fabric_arrival}]
if {$stage_delay <= 0} {
  error "a fabric delay stage adds no delay"
}
set stages [expr {max(1, round(($core_arrival - $fabric_arrival) / $stage_delay))}]
for {set i 1} {$i < $stages} {incr i} {
  insert_root_stage $fabric_mux $delay_master fabric_delay_$i
}
estimate_parasitics -placement
puts [format "fabric root: %d delay stages of %.1f ps for %.1f ps" $stages $stage_delay [expr {$core_arrival - $fabric_arrival}]]

set mean_arrival [dict create]
foreach clock {core_clk fab_clk} {
  dict set mean_arrival $clock [register_arrival $clock]
}

# Hangs a macro's clock pin on a buffer of the core tree (buffers and delay cells, never behind a clock gate) whose
# arrival plus a chain meets the target best, and returns the chain's
# buffers. With early_only, a point that comes late counts three times its
# error, since delay stages at the pin mend an early arrival and nothing
# mends a late one.
set chain_index 0
proc hang_macro {macro net target {pin_name clk} {early_only 0}} {
  global block clock_chain_master clock_chain_step chain_index core_mux core_root_net
  set pin [$macro findITerm $pin_name]
  lassign [$pin getAvgXY] ok pin_x pin_y

  set best ""
  foreach buffer [tree_buffers $core_root_net] {
    # Another pin's chain may be taken off again
    if {[string match clkchain_* [$buffer getName]]} continue
    lassign [$buffer getLocation] x y
    set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set arrival [get_property [sta::find_pin [$buffer getName]/Y] arrival_max_rise]
    set error [expr {$arrival + [chain_delay $distance] - $target}]
    if {$early_only && $error > 0} {
      set error [expr {3.0 * $error}]
    }
    set error [expr {abs($error)}]
    if {$best eq "" || $error < $best_error} {
      set best $buffer
      set best_error $error
      set best_distance $distance
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    error "no tree buffer below [$net getName] for [$macro getName]"
  }

  # Chain from the buffer towards the pin, the last stage beside the pin
  set source [[$best findITerm Y] getNet]
  set steps [expr {$best_distance < $clock_chain_step / 2 ? 0 : int(ceil($best_distance / $clock_chain_step))}]
  lassign [$best getLocation] start_x start_y
  set chain {}
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {round($start_x + ($pin_x - $start_x) * $step / double($steps))}]
    set y [expr {round($start_y + ($pin_y - $start_y) * $step / double($steps))}]
    set name clkchain_${chain_index}_$step
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster $clock_chain_master] $name]
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    $stage setSourceType TIMING
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$stage findITerm A] connect $source
    [$stage findITerm Y] connect $output
    set source $output
    lappend chain $stage
  }
  $pin connect $source
  puts [format "%-40s on %-32s %6.1f um, %d chain buffers, arrival %6.1f ps + %5.1f ps for %6.1f ps" \
    [$macro getName] [$best getName] $best_distance $steps $best_arrival [chain_delay $best_distance] $target]
  incr chain_index
  return $chain
}

# Takes a macro's chain off again
proc unhang_macro {macro chain} {
  [$macro findITerm clk] disconnect
  foreach stage $chain {
    set output [[$stage findITerm Y] getNet]
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
  }
}

set chains [dict create]
foreach entry $macros {
  lassign $entry macro net
  set target [dict get $mean_arrival core_clk]
  set early_only 0
  if {[[$macro getMaster] getName] eq $top_slice_master} {
    set target [expr {$target - [slice_insertion]}]
    set early_only 1
  }
  dict set chains [$macro getName] [hang_macro $macro $net $target clk $early_only]
}
global_connect

# The core reset synchronizer's flops are hung early by reset_lead, so its
# release has that much more time to cross the strip to the slices' rst_n
# pins. Its loads inside the top are clocked later by the same amount,
# which the hold repair below pads where it must.
set reset_lead 200.0
foreach flop $reset_flops {
  [$flop findITerm CLK] disconnect
  hang_macro $flop [lindex [lindex $macros 0] 1] [expr {[dict get $mean_arrival core_clk] - $reset_lead}] CLK
}
global_connect

# ----------------------------------------------------------------------------
# Slice clock pins, measured
# ----------------------------------------------------------------------------

# The chain's delay above is an estimate, and slices hung by it reached
# their registers up to 70 ps early (runs/r09) and, on the wider strip, up
# to 80 ps late. A slice pin that is late is hung again on an earlier tap,
# aimed early by its error, and one that is early gets delay stages.
estimate_parasitics -placement
set target [expr {[dict get $mean_arrival core_clk] - [slice_insertion]}]
foreach entry $macros {
  lassign $entry macro net
  if {[[$macro getMaster] getName] ne $top_slice_master} continue
  set pin [sta::find_pin [$macro getName]/clk]
  set aim $target
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    set arrival [get_property $pin arrival_max_rise]
    set late [expr {$arrival - $target}]
    if {$late < 15.0} break
    set aim [expr {$aim - $late}]
    unhang_macro $macro [dict get $chains [$macro getName]]
    dict set chains [$macro getName] [hang_macro $macro $net $aim clk 1]
    estimate_parasitics -placement
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < -1e9 || $arrival > 1e9} {
    error "[$macro getName] clock pin has no arrival after hanging ($arrival)"
  }
  # Delay stages at the pin: a delay cell while the pin is early by more
  # than one, then a chain buffer. A stage that leaves the pin later than
  # 15 ps past the target comes out again (in a trial of this stage a
  # delay cell at a slice's clock pin added 130 ps, not the 97 ps that it
  # adds at the fabric root).
  set early [expr {$target - $arrival}]
  set added 0
  foreach master [list $delay_master $clock_chain_master] {
    while {$early > 15.0 && $added < 8} {
      set name slice_delay_[$macro getName]_$added
      set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      lassign [[$macro findITerm clk] getAvgXY] ok x y
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
      $stage setSourceType TIMING
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      set source [[$macro findITerm clk] getNet]
      [$macro findITerm clk] disconnect
      [$stage findITerm A] connect $source
      [$stage findITerm Y] connect $output
      [$macro findITerm clk] connect $output
      estimate_parasitics -placement
      set trial [get_property $pin arrival_max_rise]
      if {$trial > $target + 15.0} {
        [$macro findITerm clk] disconnect
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $output
        [$macro findITerm clk] connect $source
        estimate_parasitics -placement
        break
      }
      incr added
      set arrival $trial
      set early [expr {$target - $arrival}]
    }
  }
  puts [format "%-10s clock pin %6.1f ps for %6.1f ps, %d delay stages" [$macro getName] $arrival $target $added]
}
global_connect
foreach entry $macros {
  set macro [lindex $entry 0]
  if {[[$macro getMaster] getName] eq $top_slice_master} continue
  puts [format "%-30s clock pin %6.1f ps, core register mean %6.1f ps" [$macro getName] \
    [get_property [sta::find_pin [$macro getName]/clk] arrival_max_rise] [register_arrival core_clk]]
}
foreach flop $reset_flops {
  puts [format "%-30s clock pin %6.1f ps, core register mean %6.1f ps" [$flop getName] \
    [get_property [sta::find_pin [$flop getName]/CLK] arrival_max_rise] [dict get $mean_arrival core_clk]]
}

# ----------------------------------------------------------------------------
# Aim on a trial route, then repair
# ----------------------------------------------------------------------------

# The placement estimate puts the routed tree 80 to 175 ps early branch by
# branch (R17), so the gates and macro pins are aimed again on a trial
# global route. Each step runs in a session of its own, so that the repair
# never runs with the trial routes loaded.
save_stage cts_tree
foreach step {cts_aim cts_repair} {
  exec openroad -no_init -threads [thread_count] -exit flow/$step.tcl >@ stdout 2>@ stderr
}
