# ============================================================================
# restitch.tcl : scan chains put in clock order once the tree is built
# ============================================================================
#
# The scan stage stitches each chain by location before the tree exists, so
# neighbours on a chain often hang on leaves far apart in the tree, and each
# link into a later-clocked flop needs hold buffers in the shift mode. In
# R11b's tree database 5,167 of 5,957 hold buffers ended only on scan inputs
# (runs/r11). Once the tree is built, each chain keeps its members and its
# first and last units, and the units between them are put in a new order.
# A synchronizer's first and second stage stay one unit, and a hardened
# block's chain is a unit of its own that stays where it is, so units move
# only between such fixed points.
#
# restitch_by_leaf orders the units by clock leaf, the leaves in serpentine
# order over horizontal bands. restitch_by_window keeps the serpentine order
# of the units, and orders each window of restitch_window units by falling
# clock arrival, so that a link feeds a later-clocked flop only between
# windows. On R14's slice tree, chains 0 and 3 had 31.6 mm of wire and 209
# links into a flop clocked over 2 ps later in leaf order, and 16.7 mm and 132
# in window order (runs/r14). Arrivals are not rounded: links within 10 ps of
# each other, ordered by place, still needed 5,453 hold buffers.

# Members of a chain from its scan_in port, as scan_targets follows them:
# a list of {kind inst pin}.
proc restitch_members {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  while 1 {
    set targets [scan_targets $net]
    if {[llength $targets] != 1} {
      error "restitch: chain $index forks or stops after [llength $members] elements"
    }
    lassign [lindex $targets 0] kind target pin
    if {$kind eq "port"} { break }
    lappend members [list $kind $target $pin]
    if {$kind eq "block"} {
      set net [[$target findITerm "scan_out\[$pin\]"] getNet]
    } else {
      set net [[$target findITerm QN] getNet]
    }
    if {[llength $members] > 100000} { error "restitch: chain $index loops" }
  }
  return $members
}

# Net that a member shifts out on
proc restitch_out_net {member} {
  lassign $member kind inst pin
  if {$kind eq "block"} {
    return [[$inst findITerm "scan_out\[$pin\]"] getNet]
  }
  return [[$inst findITerm QN] getNet]
}

# Key of a location in serpentine order over horizontal bands
proc restitch_key {x y} {
  global scan_bands
  set core [[ord::get_db_block] getCoreArea]
  set band [expr {[$core dy] / double($scan_bands)}]
  set row  [expr {int(($y - [$core yMin]) / $band)}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

proc restitch_by_leaf {} {
  restitch_chains leaf
}

set restitch_window 32

proc restitch_by_window {} {
  restitch_chains window
}

# Clock arrival of a flop, in ps, from the propagated tree
proc restitch_arrival {inst} {
  set arrival [get_property [sta::find_pin [$inst getName]/CLK] arrival_min_rise]
  if {![string is double -strict $arrival] || $arrival < -1e9 || $arrival > 1e9} {
    error "restitch: [$inst getName] has no clock arrival ($arrival)"
  }
  return $arrival
}

# Units of a segment in serpentine order, each window by falling arrival
proc restitch_window_order {segment} {
  global restitch_window
  set keyed {}
  foreach unit $segment {
    set inst [lindex [lindex $unit 0] 1]
    lassign [$inst getLocation] x y
    lappend keyed [list {*}[restitch_key $x $y] $unit]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set order {}
  for {set i 0} {$i < [llength $keyed]} {incr i $restitch_window} {
    set window {}
    foreach entry [lrange $keyed $i [expr {$i + $restitch_window - 1}]] {
      set unit [lindex $entry 2]
      set inst [lindex [lindex $unit 0] 1]
      lassign [$inst getLocation] x y
      lappend window [list [expr {-[restitch_arrival $inst]}] $y $unit]
    }
    set window [lsort -integer -index 1 $window]
    set window [lsort -real -index 0 $window]
    foreach entry $window { lappend order [lindex $entry 2] }
  }
  return $order
}

proc restitch_chains {method} {
  global scan_chains
  set block [ord::get_db_block]
  set moved 0
  set links 0
  foreach {clock indices} $scan_chains {
    foreach index $indices {
      set members [restitch_members $index]

      # Units: a member and the second stage that it feeds alone
      set units {}
      set i 0
      while {$i < [llength $members]} {
        set unit [list [lindex $members $i]]
        while {$i + 1 < [llength $members]} {
          lassign [lindex $unit end] kind inst
          if {$kind ne "flop"} break
          set partner [first_stage_partner $inst]
          lassign [lindex $members [expr {$i + 1}]] next_kind next_inst
          if {$partner eq "" || $next_kind ne "flop" || [$next_inst getName] ne [$partner getName]} break
          lappend unit [lindex $members [incr i]]
        }
        lappend units $unit
        incr i
      }

      # Fixed points: the first and last unit, blocks, and any unit whose
      # first member does not shift in on an SI pin
      set fixed {}
      for {set u 0} {$u < [llength $units]} {incr u} {
        lassign [lindex [lindex $units $u] 0] kind inst
        set is_fixed [expr {$u == 0 || $u == [llength $units] - 1 || $kind ne "flop" ||
                            ![string match SDFH* [[$inst getMaster] getName]]}]
        lappend fixed $is_fixed
      }

      # Segments between fixed units, each in its new order
      set order {}
      set segment {}
      for {set u 0} {$u <= [llength $units]} {incr u} {
        if {($u == [llength $units] || [lindex $fixed $u]) && $method eq "window"} {
          lappend order {*}[restitch_window_order $segment]
          set segment {}
          if {$u < [llength $units]} { lappend order [lindex $units $u] }
        } elseif {$u == [llength $units] || [lindex $fixed $u]} {
          set keyed {}
          foreach unit $segment {
            set inst [lindex [lindex $unit 0] 1]
            set leaf [[$inst findITerm CLK] getNet]
            set driver [driver_of $leaf]
            if {$driver eq ""} {
              error "restitch: [$inst getName] has an undriven clock net [$leaf getName]"
            }
            lassign [[$driver getInst] getLocation] lx ly
            lassign [$inst getLocation] x y
            lappend keyed [list {*}[restitch_key $lx $ly] [$leaf getName] {*}[restitch_key $x $y] $unit]
          }
          set keyed [lsort -integer -index 4 $keyed]
          set keyed [lsort -integer -index 3 $keyed]
          set keyed [lsort -index 2 $keyed]
          set keyed [lsort -integer -index 1 $keyed]
          set keyed [lsort -integer -index 0 $keyed]
          foreach entry $keyed { lappend order [lindex $entry 5] }
          set segment {}
          if {$u < [llength $units]} { lappend order [lindex $units $u] }
        } else {
          lappend segment [lindex $units $u]
        }
      }
      if {[llength $order] != [llength $units]} {
        error "restitch: chain $index has [llength $units] units, [llength $order] after ordering"
      }

      # Each moved unit's first member shifts from the unit before it
      for {set u 1} {$u < [llength $order]} {incr u} {
        set unit [lindex $order $u]
        lassign [lindex $unit 0] kind inst
        set source [restitch_out_net [lindex [lindex $order [expr {$u - 1}]] end]]
        if {![string match SDFH* [[$inst getMaster] getName]] || $kind ne "flop"} continue
        set si [$inst findITerm SI]
        if {[$si getNet] ne $source} {
          $si disconnect
          $si connect $source
          incr links
        }
        if {$unit ne [lindex $units $u]} { incr moved }
      }
    }
  }

  # Buffers left driving nothing, on the old scan links
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} continue
      if {[$out getSigType] eq "CLOCK"} continue
      if {[llength [$out getBTerms]]} continue
      set loads 0
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set again 1
    }
  }
  puts "restitch: $links scan links reconnected, $moved units in new places, $removed unloaded buffers removed"
}
