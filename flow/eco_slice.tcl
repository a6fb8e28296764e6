# ============================================================================
# eco_slice.tcl : ECO 1, bucket saturation count lowered to 4,095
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
eco_init eco1

# ----------------------------------------------------------------------------
# Count fields of the bucket rows
# ----------------------------------------------------------------------------

# Two ways of 64 bits in each bucket macro, the count at bits 46 to 61 of a
# way. A full way held 65,535 in the base revision and holds 4,095 now.
set way_width   64
set count_lsb   46
set count_width 16
set full_before 65535
set full_after  4095

# Ways 0 and 1 lie in the low macro, ways 2 and 3 in the high one.
set bucket_macros {}
foreach {place master pattern orient} $slice_macros {
  if {$master eq "fakeram_256x128"} {
    lappend bucket_macros [eco_find_inst $pattern]
  }
}
set bucket_macros [lsort -command {apply {{a b} {
  expr {[string match *low* [$a getName]] ? -1 : ([string match *low* [$b getName]] ? 1 : 0)}
}}} $bucket_macros]

set ways {}
foreach macro $bucket_macros {
  for {set way 0} {$way < 2} {incr way} {
    set nets {}
    for {set bit 0} {$bit < $count_width} {incr bit} {
      set pin [$macro findITerm "rd_out\[[expr {$way * $way_width + $count_lsb + $bit}]\]"]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "[$macro getName] has no net on count bit $bit of way $way"
      }
      lappend nets [$pin getNet]
    }
    lappend ways [list [$macro getName] $way $nets]
  }
}
puts "ways in order: [lmap entry $ways {lrange $entry 0 1}]"

# ----------------------------------------------------------------------------
# Timing before the change
# ----------------------------------------------------------------------------

set mask      [expr {(1 << (1 << $count_width)) - 1}]
set old_full  [expr {1 << $full_before}]
set new_full  [expr {1 << $full_after}]

proc full_compares {known} {
  global mask old_full
  set found {}
  dict for {name entry} $known {
    set value [lindex $entry 0]
    if {$value == $old_full} { lappend found $name pos }
    if {$value == ($mask ^ $old_full)} { lappend found $name neg }
  }
  return $found
}

set compare_nets {}
foreach entry $ways {
  lassign $entry macro way nets
  foreach {name polarity} [full_compares [eco_evaluate $nets]] {
    lappend compare_nets [get_nets $name]
  }
}
puts "full compares found: [llength $compare_nets]"
report_checks -path_delay max -corner SS -through $compare_nets -format end -group_path_count 8 -digits 1
report_checks -path_delay max -corner SS -through $compare_nets -fields {slew cap fanout} -digits 1
set slack_before [worst_slack -max -corner SS]
puts "worst slack through the full compares before the change at SS: [get_property [lindex [find_timing_paths -through $compare_nets -path_delay max -corner SS] 0] slack]"
puts [format "design WNS before the change: %.1f ps at SS" $slack_before]

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
eco_spares

# Free cells serve within 15 um of where a gate belongs.
set reach [ord::microns_to_dbu 15]

# Loads of a compare outside its own logic, with the polarity each reads
proc outside_loads {compares values} {
  set sinks {}
  foreach {name polarity} $compares {
    foreach load [eco_loads [[eco_block] findNet $name]] {
      set inst [$load getInst]
      set function [eco_function [[$inst getMaster] getName]]
      if {$function ne ""} {
        set out [[$inst findITerm [lindex $function 1]] getNet]
        if {$out ne "NULL" && [dict exists $values [$out getName]]} continue
      }
      lappend sinks [list $load $polarity]
    }
  }
  return $sinks
}

# The update reads the full test of the way in rmw_way, which synthesis
# may form after selecting the way's count. Those compares are found by
# simulation of random rows, with counts near full, and every way selected.
set width 2048
set values [dict create]
for {set way 0} {$way < 4} {incr way} {
  set row_full($way) [expr {(1 << $width) - 1}]
  foreach net [lindex $ways $way 2] {
    set value [eco_random $width 0.97]
    dict set values [$net getName] [list $value 0]
    set row_full($way) [expr {$row_full($way) & $value}]
  }
}
set pattern_mask [expr {(1 << $width) - 1}]
set select_bits {}
for {set bit 0} {$bit < 2} {incr bit} {
  set value [eco_random $width 0.5]
  lappend select_bits $value
  dict set values [[[[eco_register u_bucket.rmw_way\[$bit\]] findITerm QN] getNet] getName] [list [expr {$pattern_mask ^ $value}] 0]
}
set update_full 0
for {set way 0} {$way < 4} {incr way} {
  set selected $pattern_mask
  for {set bit 0} {$bit < 2} {incr bit} {
    set value [lindex $select_bits $bit]
    set selected [expr {$selected & ((($way >> $bit) & 1) ? $value : ($pattern_mask ^ $value))}]
  }
  set way_selected($way) $selected
  dict set values [[[[eco_register u_bucket.rmw_way_select\[$way\]] findITerm QN] getNet] getName] [list [expr {$pattern_mask ^ $selected}] 0]
  set update_full [expr {$update_full | ($selected & $row_full($way))}]
}
set simulated [eco_propagate $values $pattern_mask]
set update_compares {}
set update_class [dict create]
dict for {name entry} $simulated {
  set value [lindex $entry 0]
  if {$value == $update_full} { lappend update_compares $name pos; dict set update_class $name 1 }
  if {$value == ($pattern_mask ^ $update_full)} { lappend update_compares $name neg; dict set update_class $name 1 }
}
set update_sinks [outside_loads $update_compares $update_class]
puts "update full compares: [expr {[llength $update_compares] / 2}], with [llength $update_sinks] loads"

# Compares of each way, found exhaustively over its count bits
for {set way 0} {$way < 4} {incr way} {
  set known($way) [eco_evaluate [lindex $ways $way 2]]
  set way_compares($way) [full_compares $known($way)]
  set way_sinks($way) [outside_loads $way_compares($way) $known($way)]
  if {![llength $way_sinks($way)] && ![llength $update_sinks]} {
    error "way $way: no load of a full compare found"
  }
}

# Every load leaves the old compares, whose cells are freed for the new
# ones. The products that the new compares take stay.
set low {}
for {set bit 0} {$bit < $count_width} {incr bit} {
  if {($full_after >> $bit) & 1} { lappend low $bit }
}
set old_nets {}
set keep {}
for {set way 0} {$way < 4} {incr way} {
  set compares {}
  foreach {name polarity} $way_compares($way) { lappend compares [$block findNet $name] }
  set products {}
  foreach product [eco_products $known($way) $count_width] {
    lassign $product name polarity indices depth
    if {[$block findNet $name] in $compares} continue
    set inside 1
    foreach index $indices {
      if {$index ni $low} { set inside 0 }
    }
    if {$inside && [llength $indices] > 1} { lappend products $product }
  }
  set remaining $low
  set signals($way) {}
  while {[llength $remaining]} {
    set best ""
    set best_count 1
    foreach product $products {
      set count 0
      foreach index [lindex $product 2] {
        if {$index in $remaining} { incr count }
      }
      if {$count > $best_count || ($count == $best_count && $best ne "" && [lindex $product 3] < [lindex $best 3])} {
        set best $product
        set best_count $count
      }
    }
    if {$best eq ""} break
    lassign $best name polarity indices depth
    lappend signals($way) [list $name $polarity $depth]
    lappend keep $name
    set remaining [lmap index $remaining {if {$index in $indices} continue; set index}]
  }
  set nets [lindex $ways $way 2]
  for {set bit 0} {$bit < $count_width} {incr bit} {
    if {$bit in $remaining} {
      lappend signals($way) [list [[lindex $nets $bit] getName] pos 0]
    } elseif {$bit ni $low} {
      lappend signals($way) [list [[lindex $nets $bit] getName] neg 0]
    }
  }
  lappend old_nets {*}$compares
  puts "way $way: [llength $way_sinks($way)] loads, terms [lmap signal $signals($way) {lrange $signal 0 1}]"
}
foreach {name polarity} $update_compares { lappend old_nets [$block findNet $name] }
foreach sink $update_sinks { eco_disconnect [lindex $sink 0] }
for {set way 0} {$way < 4} {incr way} {
  foreach sink $way_sinks($way) { eco_disconnect [lindex $sink 0] }
}
set all_freed [eco_sweep $old_nets $keep]
foreach inst $all_freed { eco_pool_add $inst }

# The new compare of each way: the AND of the low twelve bits and the
# complements of the high four, with products of low bits that the
# incrementer already forms taken in place of their bits
proc deliver {signal sinks freed} {
  foreach polarity {pos neg} {
    set loads {}
    foreach sink $sinks {
      lassign $sink load wanted
      if {$wanted eq $polarity && [$load getInst] ni $freed} { lappend loads $load }
    }
    if {[llength $loads]} { eco_deliver $signal $polarity $loads }
  }
}

for {set way 0} {$way < 4} {incr way} {
  set terms [lmap signal $signals($way) {lreplace $signal 0 0 [$block findNet [lindex $signal 0]]}]
  set result($way) [eco_and $terms $reach]
  deliver $result($way) $way_sinks($way) $all_freed
}

# The update's compare selects the way's new compare by rmw_way. Each
# way's compare reaches the mux through a buffer of its own beside it, and
# the mux is two AOI22 and a NAND2 near the loads, so the compares pass two
# gates. The selects are decoded from the rmw_way flops, which settle long
# before the compares.
if {[llength $update_sinks]} {
  # Each select bit reaches the decode through a buffer beside its flop.
  # rmw_way[0] also starts the way select's critical path, which the
  # decode's wire would load.
  for {set bit 0} {$bit < 2} {incr bit} {
    set flop [eco_register u_bucket.rmw_way\[$bit\]]
    set select($bit) [eco_cell BUFx2_ASAP7_75t_R Y [dict create A [[$flop findITerm QN] getNet]]]
    set gate [[eco_driver $select($bit)] getInst]
    $gate setLocation {*}[$flop getLocation]
    lappend ::eco_beside $gate
  }
  for {set way 0} {$way < 4} {incr way} {
    set inputs {}
    for {set bit 0} {$bit < 2} {incr bit} {
      lappend inputs [list $select($bit) [expr {(($way >> $bit) & 1) ? "neg" : "pos"}] 0]
    }
    set select_line($way) [eco_polarity [eco_and $inputs 0] pos 0]
    set candidate($way) [eco_buffer $result($way) pos]
  }
  set halves {}
  foreach {first second} {0 1 2 3} {
    lappend halves [eco_cell AOI22x1_ASAP7_75t_R Y [dict create \
      A1 $candidate($first) A2 $select_line($first) B1 $candidate($second) B2 $select_line($second)]]
  }
  set update [eco_cell NAND2x2_ASAP7_75t_R Y [dict create A [lindex $halves 0] B [lindex $halves 1]]]

  # The AOI22 are x1 cells, so the mux sits at its loads and the buffers
  # drive the long wires.
  set sum_x 0
  set sum_y 0
  set count 0
  foreach sink $update_sinks {
    set inst [[lindex $sink 0] getInst]
    if {$inst in $all_freed} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  foreach net [concat $halves [list $update]] {
    set gate [[eco_driver $net] getInst]
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    lappend ::eco_beside $gate
  }

  # loads of the true compare read the NAND2 itself
  set inverted {}
  foreach sink $update_sinks {
    lassign $sink load wanted
    if {[$load getInst] in $all_freed} continue
    puts "update load [[$load getInst] getName]/[[$load getMTerm] getName] reads $wanted"
    if {$wanted eq "pos"} {
      eco_connect $load $update
    } else {
      lappend inverted $load
    }
  }
  if {[llength $inverted]} { eco_deliver [list $update pos] neg $inverted }
}

# Checks: each way's loads read count == 4,095, exhaustively, and the
# update's loads read it for the selected way, on the random rows.
for {set way 0} {$way < 4} {incr way} {
  set check [eco_evaluate [lindex $ways $way 2]]
  foreach sink $way_sinks($way) {
    lassign $sink load polarity
    if {[$load getInst] in $all_freed} continue
    set name [[$load getNet] getName]
    set wanted [expr {$polarity eq "pos" ? $new_full : ($mask ^ $new_full)}]
    if {![dict exists $check $name] || [lindex [dict get $check $name] 0] != $wanted} {
      error "way $way: [[$load getInst] getName]/[[$load getMTerm] getName] does not read count == $full_after"
    }
  }
}
set values [dict create]
set update_new 0
for {set way 0} {$way < 4} {incr way} {
  set row $pattern_mask
  set bit 0
  foreach net [lindex $ways $way 2] {
    set value [eco_random $width [expr {(($full_after >> $bit) & 1) ? 0.97 : 0.03}]]
    dict set values [$net getName] [list $value 0]
    set row [expr {$row & ((($full_after >> $bit) & 1) ? $value : ($pattern_mask ^ $value))}]
    incr bit
  }
  set update_new [expr {$update_new | ($way_selected($way) & $row)}]
  dict set values [[[[eco_register u_bucket.rmw_way_select\[$way\]] findITerm QN] getNet] getName] [list [expr {$pattern_mask ^ $way_selected($way)}] 0]
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set values [[[[eco_register u_bucket.rmw_way\[$bit\]] findITerm QN] getNet] getName] [list [expr {$pattern_mask ^ [lindex $select_bits $bit]}] 0]
}
set simulated [eco_propagate $values $pattern_mask]
foreach sink $update_sinks {
  lassign $sink load polarity
  if {[$load getInst] in $all_freed} continue
  set name [[$load getNet] getName]
  set wanted [expr {$polarity eq "pos" ? $update_new : ($pattern_mask ^ $update_new)}]
  if {![dict exists $simulated $name] || [lindex [dict get $simulated $name] 0] != $wanted} {
    error "update: [[$load getInst] getName]/[[$load getMTerm] getName] does not read the selected way's count == $full_after"
  }
}
puts "every load reads count == $full_after"
eco_tie_kept $all_freed
eco_report_counts

# ----------------------------------------------------------------------------
# Place and route the change
# ----------------------------------------------------------------------------

global_connect
eco_place
eco_route $::env(DRT_PASSES)

# ----------------------------------------------------------------------------
# Timing after the change
# ----------------------------------------------------------------------------

# Global-route estimates for every net, which differ from extraction; the
# final report reads the ECO's own parasitics.
set new_nets [get_nets -quiet eco1_*]
estimate_parasitics -global_routing
report_checks -path_delay max -corner SS -through $new_nets -format end -group_path_count 8 -digits 1
report_checks -path_delay max -corner SS -through $new_nets -fields {slew cap fanout} -digits 1
puts "worst slack through the new compares after the change at SS (global-route estimate): [get_property [lindex [find_timing_paths -through $new_nets -path_delay max -corner SS] 0] slack]"

global_connect
check_supplies
report_chains
save_stage eco_change
