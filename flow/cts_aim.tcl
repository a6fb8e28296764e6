# ============================================================================
# cts_aim.tcl : clock gates and macro pins aimed on a trial route
# ============================================================================

source flow/settings.tcl

read_stage cts_tree
read_corners
read_constraints_after_tree $sdc_func
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Route settings of the global route stage
# ----------------------------------------------------------------------------

# The trial must route the tree as groute.tcl will: default rules on the
# clock nets and its 10% layer adjustment.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.10

# ----------------------------------------------------------------------------
# Tree walks and edits
# ----------------------------------------------------------------------------

# The reset synchronizer's lead is the tree stage's own (cts_top.tcl).
set delay_master  HB4xp67_ASAP7_75t_L
set buffer_master BUFx12f_ASAP7_75t_L
set reset_lead    200.0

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

proc arrival {name} {
  set value [get_property [sta::find_pin $name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no clock arrival at $name ($value)"
  }
  return $value
}

# Buffers and delay cells above a clock net, nearest first, up to the
# first other cell
proc tree_ancestors {net} {
  set found {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    lappend found $inst
    set net [[$inst findITerm A] getNet]
  }
  return $found
}

# The clock gate above a clock net, through buffers and delay cells, or none
proc gate_of {net} {
  set ancestors [tree_ancestors $net]
  if {[llength $ancestors]} {
    set net [[[lindex $ancestors end] findITerm A] getNet]
  }
  set driver [driver_of $net]
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return none
}

# A stage of master in front of a clock pin, beside it
set stage_index 0
proc insert_pin_stage {inst pin_name master {prefix aim_stage}} {
  global block stage_index
  set name ${prefix}_$stage_index
  incr stage_index
  set iterm [$inst findITerm $pin_name]
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} { lassign [$inst getLocation] x y }
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  $stage setSourceType TIMING
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  set source [$iterm getNet]
  $iterm disconnect
  [$stage findITerm A] connect $source
  [$stage findITerm Y] connect $output
  $iterm connect $output
  return $stage
}

# Takes a buffer out, its loads going to its input net
proc remove_stage {stage} {
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  odb::dbInst_destroy $stage
  foreach iterm $loads {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# Buffers above a net that drive nothing once a pin has left them
proc remove_unloaded {ancestors} {
  set removed 0
  foreach buffer $ancestors {
    set output [[$buffer findITerm Y] getNet]
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads || [llength [$output getBTerms]]} break
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}

# ----------------------------------------------------------------------------
# Aiming one clock pin
# ----------------------------------------------------------------------------

# A pin that comes early by more than aim_tolerance gets delay cells and
# buffers beside it, as many as the routed stage delays measured so far
# call for. A late pin first loses the stages added here, and is then
# hung by a tap buffer from the input of a buffer higher on its own branch,
# within lift_reach of it. A pin hung there directly loaded the shared net,
# and in a trial of this step it made its neighbours up to 60 ps later. The
# new arrival is only predicted, so a prediction that comes late counts
# three times its error, and the next pass pads a pin that lands early.
# Returns what was done.
set aim_tolerance    10.0
set lift_reach       60.0
set clock_wire_delay 0.15
set stage_delay [dict create $delay_master 80.0 $buffer_master 17.0]

proc aim_pin {inst pin_name shift} {
  global aim_tolerance lift_reach stage_delay delay_master buffer_master clock_wire_delay
  set name [$inst getName]/$pin_name
  if {abs($shift) <= $aim_tolerance} {
    return ""
  }
  set iterm [$inst findITerm $pin_name]

  # Early: delay cells, then buffers
  if {$shift > 0} {
    set delay [dict get $stage_delay $delay_master]
    set buffer [dict get $stage_delay $buffer_master]
    set delays [expr {int(($shift + $aim_tolerance) / $delay)}]
    set rest [expr {$shift - $delays * $delay}]
    set buffers [expr {max(0, int(round($rest / $buffer)))}]
    set buffers [expr {min($buffers, 8)}]
    if {$delays + $buffers == 0} {
      return ""
    }
    for {set i 0} {$i < $delays} {incr i} {
      insert_pin_stage $inst $pin_name $delay_master
    }
    for {set i 0} {$i < $buffers} {incr i} {
      insert_pin_stage $inst $pin_name $buffer_master
    }
    return "+${delays}d+${buffers}b"
  }

  # Late: own stages out, the aimed cell first when it is one (the
  # fabric root)
  set ancestors [tree_ancestors [$iterm getNet]]
  set removed 0
  set left [expr {-$shift}]
  set own $ancestors
  if {[string match aim_stage_* [$inst getName]]} {
    set own [linsert $own 0 $inst]
  }
  foreach stage $own {
    if {![string match aim_stage_* [$stage getName]]} break
    set delay [expr {[arrival [$stage getName]/Y] - [arrival [$stage getName]/A]}]
    if {$delay > $left + $aim_tolerance} break
    remove_stage $stage
    set left [expr {$left - $delay}]
    incr removed
  }
  if {$removed} {
    return "-$removed stages"
  }

  # Late: a tap higher on the own branch
  set desired [expr {[arrival $name] + $shift}]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  if {!$ok} { lassign [$inst getLocation] pin_x pin_y }
  set best ""
  set best_error [expr {abs($shift) - $aim_tolerance / 2}]
  foreach buffer $ancestors {
    lassign [$buffer getLocation] x y
    set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    if {$distance > $lift_reach} continue
    set predicted [expr {[arrival [$buffer getName]/A] + [dict get $stage_delay $buffer_master] \
      + $distance * $clock_wire_delay}]
    set error [expr {$predicted > $desired ? 3.0 * ($predicted - $desired) : $desired - $predicted}]
    if {$error < $best_error} {
      set best $buffer
      set best_error $error
    }
  }
  if {$best eq ""} {
    return "late, left"
  }
  set above [$best getName]
  set tap [insert_pin_stage $inst $pin_name $buffer_master aim_tap]
  lassign [$best getLocation] x y
  $tap setLocation $x $y
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect [[$best findITerm A] getNet]
  set gone [remove_unloaded $ancestors]
  return "tapped above $above, $gone buffers removed"
}

# ----------------------------------------------------------------------------
# Clock gate groups
# ----------------------------------------------------------------------------

# Each core register belongs to the clock gate nearest above it, or to the
# ungated registers, whose mean is the target: they are reached through
# the builder's own balanced branches, which this step does not edit.
set reset_flops {u_core_reset_sync.u_stage1 u_core_reset_sync.u_stage2}
set members [dict create]
set gate_memo [dict create]
foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [$inst getName] in $reset_flops} continue
  set net [$iterm getNet]
  if {![dict exists $gate_memo [$net getName]]} {
    dict set gate_memo [$net getName] [gate_of $net]
  }
  dict lappend members [dict get $gate_memo [$net getName]] [get_full_name $pin]
}
if {![dict exists $members none]} {
  error "no ungated core registers"
}

# Gates in order of nesting, outermost first
set gates {}
foreach gate [dict keys $members] {
  if {$gate eq "none"} continue
  set parent [gate_of [[[$block findInst $gate] findITerm CLK] getNet]]
  lappend gates [list $gate $parent]
}
set gate_depth [dict create]
foreach entry $gates {
  lassign $entry gate parent
  set depth 0
  while {$parent ne "none" && $depth < 8} {
    incr depth
    set parent [gate_of [[[$block findInst $parent] findITerm CLK] getNet]]
  }
  dict set gate_depth $gate $depth
}
set gates [lsort -command {apply {{a b} {
  expr {[dict get $::gate_depth [lindex $a 0]] - [dict get $::gate_depth [lindex $b 0]]}
}}} $gates]
puts "clock gate groups: [llength $gates], ungated registers: [llength [dict get $members none]]"

proc mean_of {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Figures of a pass, and the shift of every clock pin to aim
proc measure {label} {
  global members gates block top_slice_master reset_flops reset_lead slice_offset
  set target [mean_of [dict get $members none]]
  set means [dict create]
  foreach entry $gates {
    set gate [lindex $entry 0]
    dict set means $gate [mean_of [dict get $members $gate]]
  }
  set values {}
  dict for {gate pins} $members {
    foreach pin $pins {
      lappend values [arrival $pin]
    }
  }
  set sorted [lsort -real $values]
  set group_means [lsort -real [dict values $means]]
  puts [format "%s: core registers %.1f to %.1f ps, mean %.1f ps, ungated mean %.1f ps, gate groups %.1f to %.1f ps" \
    $label [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    $target [lindex $group_means 0] [lindex $group_means end]]
  set pins {}
  foreach entry $gates {
    set gate [lindex $entry 0]
    lappend pins [list $gate CLK [expr {$target - [dict get $means $gate]}] [lindex $entry 1]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin_arrival [arrival [$inst getName]/clk]
    if {[[$inst getMaster] getName] eq $top_slice_master} {
      set aim [expr {$target - $slice_offset}]
    } else {
      set aim $target
    }
    puts [format "%s: %-30s clock pin %7.1f ps for %7.1f ps" $label [$inst getName] $pin_arrival $aim]
    lappend pins [list [$inst getName] clk [expr {$aim - $pin_arrival}] none]
  }
  foreach flop $reset_flops {
    set pin_arrival [arrival $flop/CLK]
    set aim [expr {$target - $reset_lead}]
    puts [format "%s: %-30s clock pin %7.1f ps for %7.1f ps" $label $flop $pin_arrival $aim]
    lappend pins [list $flop CLK [expr {$aim - $pin_arrival}] none]
  }

  # Fabric root, at the input of the stage that the multiplexer drives
  set fabric {}
  foreach pin [all_registers -clock_pins -clock [get_clocks fab_clk]] {
    lappend fabric [get_full_name $pin]
  }
  set fabric_mean [mean_of $fabric]
  set root_loads {}
  foreach iterm [[[[$block findInst u_fab_clock_mux.u_mux] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend root_loads $iterm }
  }
  if {[llength $root_loads] != 1} {
    error "the fabric clock multiplexer drives [llength $root_loads] pins, not one root stage"
  }
  set root [lindex $root_loads 0]
  puts [format "%s: fab_clk registers mean %7.1f ps for %7.1f ps" $label $fabric_mean $target]
  lappend pins [list [[$root getInst] getName] [[$root getMTerm] getName] [expr {$target - $fabric_mean}] none]
  return $pins
}

# Routed delays of the stages added so far, by master
proc learn_stage_delays {} {
  global block stage_delay
  set sums [dict create]
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {![string match aim_stage_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    set delay [expr {[arrival [$inst getName]/Y] - [arrival [$inst getName]/A]}]
    dict incr counts $master
    if {![dict exists $sums $master]} { dict set sums $master 0.0 }
    dict set sums $master [expr {[dict get $sums $master] + $delay}]
  }
  dict for {master sum} $sums {
    dict set stage_delay $master [expr {$sum / [dict get $counts $master]}]
    puts [format "stage delay %-24s %6.1f ps over %d stages" $master [dict get $stage_delay $master] [dict get $counts $master]]
  }
}

# ----------------------------------------------------------------------------
# Trial route and aiming passes
# ----------------------------------------------------------------------------

# The route stops on a vector range check while new stages stand
# unlegalized, so each pass legalizes before it routes. Later passes route
# the edited nets alone.
set slice_offset [slice_insertion]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
repair_clock_nets
legalize
global_route -congestion_iterations 10 -allow_congestion
estimate_parasitics -global_routing

set aim_passes 5
for {set pass 1} {$pass <= $aim_passes} {incr pass} {
  set pins [measure "pass $pass"]
  learn_stage_delays

  global_route -start_incremental
  set edited {}
  foreach entry $pins {
    lassign $entry name pin_name shift parent
    if {$parent ne "none" && $parent in $edited} continue
    set action [aim_pin [$block findInst $name] $pin_name $shift]
    if {$action ne ""} {
      lappend edited $name
      puts [format "pass %d: %-52s %+7.1f ps, %s" $pass $name $shift $action]
    }
  }
  legalize
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  puts "pass $pass: [llength $edited] clock pins aimed"
  if {![llength $edited]} break
}
measure "aimed"
learn_stage_delays

# ----------------------------------------------------------------------------
# Trial routes out
# ----------------------------------------------------------------------------

# The next session repairs on the placement estimate, and must not find
# the trial's guides in the database.
grt::clear_route_guides
foreach net [$block getNets] {
  $net clearGuides
}
global_connect
save_stage cts_aimed
