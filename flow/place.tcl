# ============================================================================
# place.tcl : global placement, spare cells, detailed placement, repair
# ============================================================================

source flow/settings.tcl

read_stage scan
read_libraries SS
read_constraints $sdc_func
check_constraints
source $platform/setRC.tcl
set_dont_use $dont_use

set db    [ord::get_db]
set block [ord::get_db_block]

# The shift enable is held low by the functional constraints, which hides
# its fanout from buffering and repair. It is left free here.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Keep-outs at the macro pin edges
# ----------------------------------------------------------------------------

# The kit's SRAM pins lie on the master's west edge, so an MY macro has them
# on its east edge. Rows end at the macro halo, rounded out to the site
# grid, with an end cap that the blockage leaves out.
if {$level eq "tme_slice"} {
  set keepout [ord::microns_to_dbu $slice_pin_keepout]
  set endcap  [ord::microns_to_dbu [expr {$macro_halo + $site_width}]]
  set endcap  [expr {$endcap + [[$db findMaster $tap_master] getWidth]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set x0 [expr {[$box xMax] + $endcap}]
      set x1 [expr {[$box xMax] + $keepout}]
    } else {
      set x0 [expr {[$box xMin] - $keepout}]
      set x1 [expr {[$box xMin] - $endcap}]
    }
    odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
    puts [format "keep-out %-36s x %.3f to %.3f um" [$inst getName] [microns $x0] [microns $x1]]
  }
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Continues from the locations that ordered the scan chains.
set modes -timing_driven
if {$place_routability} {
  lappend modes -routability_driven
}
if {$level eq "tme_top"} {
  source flow/fence.tcl
  set block [ord::get_db_block]
  lassign $top_page_buffer master low_pattern
  set macro [find_instance *page*$low_pattern]
  set x1 [expr {[[$macro getBBox] xMin] - [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]}]
  set x0 [expr {$x1 - [ord::microns_to_dbu $top_compress_length]}]
  set y0 [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu $top_compress_south]}]
  set y1 [expr {[[[find_instance ${top_slice_pattern}0] getBBox] yMin] - [ord::microns_to_dbu $top_compress_north]}]
  # The ingest bus comes down the middle channel into the strip. Its lower
  # part stays free of cells, and the strip under its mouth is placed at half
  # density, which global placement alone keeps.
  set west [[find_instance ${top_slice_pattern}1] getBBox]
  set east [[find_instance ${top_slice_pattern}2] getBBox]
  set row_y [$west yMin]
  set channel [odb::dbBlockage_create $block [$west xMax] $row_y [$east xMin] \
    [expr {$row_y + [ord::microns_to_dbu $top_mouth_clear]}]]
  $channel setSoft
  set side [ord::microns_to_dbu $top_mouth_side]
  set mouth [odb::dbBlockage_create $block [expr {[$west xMax] - $side}] \
    [expr {$row_y - [ord::microns_to_dbu $top_mouth_depth]}] [expr {[$east xMin] + $side}] $row_y]
  $mouth setMaxDensity $top_mouth_density

  set cells [unit_cells $top_compress_unit]
  set group [fence_cells compress $cells $x0 $y0 $x1 $y1]
  puts [format "fence %s: %d cells in x %.1f to %.1f um, y %.1f to %.1f um" $top_compress_unit \
    [llength $cells] [microns $x0] [microns $x1] [microns $y0] [microns $y1]]
}

if {$level eq "tme_top"} {
  set density $top_place_density
} else {
  set density $place_density
}
global_placement -skip_initial_place -density $density {*}$modes

# Repair and the tree place their buffers freely.
if {$level eq "tme_top"} {
  remove_fence $group
  odb::dbBlockage_destroy $mouth
}

# ----------------------------------------------------------------------------
# Slice reset registers
# ----------------------------------------------------------------------------

# Each slice's reset leaves a register of the top within one cycle of the
# slice's own fanout, so the register and any inverter after it go under
# the slice's rst_n pin. Global placement left them between that pin and
# the synchronizer's tree.
if {$level eq "tme_top"} {
  set row [[lindex [$block getRows] 0] getSite]
  set row_height [$row getHeight]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $top_slice_master} continue
    set pin [$inst findITerm rst_n]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[[$inst getBBox] yMin] - 2 * $row_height}]
    set cells {}
    set net [$pin getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq ""} break
      set cell [$driver getInst]
      lappend cells $cell
      if {[regexp {^SDFH} [[$cell getMaster] getName]]} break
      if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
        error "rst_n of [$inst getName] is driven by [[$cell getMaster] getName] [$cell getName]"
      }
      set net [[$cell findITerm A] getNet]
    }
    set flop [lindex $cells end]
    if {$flop eq "" || ![regexp {^SDFH} [[$flop getMaster] getName]]} {
      error "no reset register found behind rst_n of [$inst getName]"
    }
    foreach cell $cells {
      $cell setLocation $x $y
      set y [expr {$y - $row_height}]
    }
    puts [format "reset register %-32s under %s rst_n at x %.1f um" [$flop getName] [$inst getName] [microns $x]]
  }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

proc centroid {pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} {
    error "no cell matches $pattern"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc add_spare {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The chain element after a flop: the next SI pin or the scan_out port.
proc chain_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return ""
}

set step        [ord::microns_to_dbu 1.2]
set site_index  0
set gate_index  0
set spare_count 0
set sites       [expr {[llength $spare_sites] / 2}]
set spares      {}

foreach {pattern flops} $spare_sites {
  # One tie cell per site feeds every spare input there.
  lassign [centroid $pattern] centre_x centre_y
  set tie_net [odb::dbNet_create $block spare_tie_$site_index]
  set tie [add_spare TIELOx1_ASAP7_75t_L spare_tie_$site_index $centre_x $centre_y]
  [$tie findITerm L] connect $tie_net
  lappend spares $tie

  # Gates dealt out evenly over the sites, eight a row around the centre
  set slot 1
  foreach {master total} $spare_gates {
    set share [expr {($total + $sites - 1 - $site_index) / $sites}]
    for {set i 0} {$i < $share} {incr i} {
      set x [expr {$centre_x + ($slot % 8 - 4) * $step}]
      set y [expr {$centre_y + ($slot / 8 - 3) * $step}]
      set name spare_[string tolower [lindex [split $master _] 0]]_$gate_index
      set inst [add_spare $master $name $x $y]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
      lappend spares $inst
      incr slot
      incr gate_index
      incr spare_count
    }
  }

  # Flops on the clock leaf and the chain of the nearest scan flop with an
  # ungated clock, shifted in right after it.
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend candidates [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $inst]
  }
  set added 0
  foreach entry [lsort -integer -index 0 $candidates] {
    if {$added == $flops} break
    set neighbour [lindex $entry 1]
    if {[first_stage_partner $neighbour] ne ""} continue
    set clock_driver [driver_of [[$neighbour findITerm CLK] getNet]]
    if {$clock_driver ne "" && [string match ICG* [[[$clock_driver getInst] getMaster] getName]]} continue
    set next [chain_successor $neighbour]
    if {$next eq ""} continue
    lassign [$neighbour getLocation] x y
    set flop [add_spare $spare_flop spare_flop_${site_index}_$added $x [expr {$y + $step}]]
    set shift_net [odb::dbNet_create $block spare_flop_${site_index}_${added}_q]
    [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    [$flop findITerm SI]  connect [[$neighbour findITerm QN] getNet]
    [$flop findITerm D]   connect $tie_net
    [$flop findITerm SE]  connect [[$neighbour findITerm SE] getNet]
    $next disconnect
    $next connect $shift_net
    [$flop findITerm QN]  connect $shift_net
    incr added
    incr spare_count
  }
  if {$added != $flops} {
    error "only $added of $flops spare flops found a chain place near $pattern"
  }
  incr site_index
}
puts "spare cells: $spare_count"

# Spare gates and their ties keep their tied inputs through every repair.
# Spare flops stay free, because the clock tree builder must reach them.
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
suppress_message ODB 383

# ----------------------------------------------------------------------------
# Detailed placement and repair
# ----------------------------------------------------------------------------

# Timing-driven placement leaves a few of its repeaters over the slice's
# staging macros, further from a free site than the default window
# (DPL-0036 in R11), so the slice legalizes with the wide fallback.
if {$level eq "tme_slice"} {
  legalize
} else {
  detailed_placement
}
optimize_mirroring

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -skip_last_gasp

# Repeaters on the ingest bus crowd the middle channel; those without a
# free site near them move further.
legalize
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_supplies
report_chains

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage placed
