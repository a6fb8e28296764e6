# ============================================================================
# scan.tcl : scan flops and chains stitched by location
# ============================================================================

source flow/settings.tcl

read_stage pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# ASAP7 has no scan twin of DFFHQx4 (banned in synthesis) and SDFH has only
# QN, so every DFFHQNx<n> becomes SDFHx<n> of the same flavour.
proc swap_flop {inst twin} {
  set block [ord::get_db_block]
  set name  [$inst getName]
  set scan  [odb::dbInst_create $block $twin ${name}__scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  return $scan
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
    swap_flop $inst [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    incr swapped
  }
}

# Any other storage cell must be a reset synchronizer flop, whose wrapper
# holds its own scan mux.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} continue
  if {[regexp {^(DFF|SDF|DHL|DLL|DFFL)} $master] && ![string match DFFASRHQN* $master]} {
    error "[$inst getName] ($master) has no scan version"
  }
}
puts "scan flops: $swapped swapped"

# ----------------------------------------------------------------------------
# Shift enable
# ----------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] connect $scan_enable
  }
}

# ----------------------------------------------------------------------------
# Locations
# ----------------------------------------------------------------------------

# A first placement, which the placement stage continues from.
global_placement -density $place_density

# ----------------------------------------------------------------------------
# Clock domains and units
# ----------------------------------------------------------------------------

proc is_flop {inst} {
  return [regexp {^(SDFH|DFFASRHQN)} [[$inst getMaster] getName]]
}

set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    lappend flops $inst
    set domain($inst) [clock_root [$inst findITerm CLK]]
  }
}

# The first stage of a synchronizer shifts straight into its second stage,
# so it never ends a chain or feeds another flop.
foreach inst $flops {
  set next [first_stage_partner $inst]
  if {$next ne "" && $domain($next) eq $domain($inst) && ![info exists previous($next)]} {
    set successor($inst) $next
    set previous($next)  $inst
  }
}

# Reset synchronizers take their scan input from a scan_in port through the
# wrapper's mux, so each heads the chain of that port.
proc fixed_head {index} {
  set bterm [[ord::get_db_block] findBTerm "scan_in\[$index\]"]
  set front [list [$bterm getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
          return $inst
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend next [$out getNet] }
        }
      }
    }
    set front $next
  }
  return ""
}

# Units, each in shift order
set units {}
foreach inst $flops {
  if {[info exists previous($inst)]} continue
  set members [list $inst]
  while {[info exists successor([lindex $members end])]} {
    lappend members $successor([lindex $members end])
  }
  lappend units $members
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set core      [$block getCoreArea]
set band      [expr {[$core dy] / double($scan_bands)}]
set on_chain  0

foreach {clock indices} $scan_chains {
  # Fixed heads
  foreach index $indices {
    set head($index) [fixed_head $index]
    if {$head($index) eq ""} continue
    if {$domain($head($index)) ne $clock} {
      error "scan_in\[$index\] feeds [$head($index) getName] of $domain($head($index)), but chain $index is a $clock chain"
    }
    set fixed($head($index)) $index
  }

  # Serpentine order over horizontal bands, west to east on even bands
  set ordered {}
  set count 0
  foreach members $units {
    set first [lindex $members 0]
    if {$domain($first) ne $clock} continue
    if {[info exists fixed($first)]} continue
    if {[string match DFFASRHQN* [[$first getMaster] getName]]} {
      error "[$first getName] has a scan input from no chain port"
    }
    lassign [$first getLocation] x y
    set row [expr {int(($y - [$core yMin]) / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $row $key $members]
    incr count [llength $members]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]

  # Equal shares, cut between units
  set share [expr {double($count) / [llength $indices]}]
  set taken 0
  foreach index $indices {
    set chain($index) {}
    if {$head($index) ne ""} {
      set unit [list $head($index)]
      while {[info exists successor([lindex $unit end])]} {
        lappend unit $successor([lindex $unit end])
      }
      lappend chain($index) $unit
    }
  }
  foreach entry $ordered {
    set members [lindex $entry 2]
    set piece [expr {min(int($taken / $share), [llength $indices] - 1)}]
    lappend chain([lindex $indices $piece]) $members
    incr taken [llength $members]
  }
}

# Stitch each chain: scan_in, every unit in order, scan_out.
foreach {clock indices} $scan_chains {
  foreach index $indices {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $in_port connect $net
    }
    foreach unit $chain($index) {
      foreach inst $unit {
        set si [$inst findITerm SI]
        if {$si ne "NULL"} {
          $si connect $net
        }
        set net [[$inst findITerm QN] getNet]
        incr on_chain
      }
    }

    # scan_out was tied low until now
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set tie_net  [$out_port getNet]
    if {$tie_net ne "NULL"} {
      $out_port disconnect
      set driver [driver_of $tie_net]
      if {[llength [$tie_net getITerms]] == 1 && $driver ne "" &&
          [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $tie_net
      }
    }
    $out_port connect $net
  }
}

if {$on_chain != [llength $flops]} {
  error "[llength $flops] flops but $on_chain on chains"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

report_chains
save_stage scan
