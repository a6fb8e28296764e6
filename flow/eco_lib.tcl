# ============================================================================
# eco_lib.tcl : cell edits, reroute and checks of the ECO stages
# ============================================================================

# Every new cell and net of a stage takes the prefix, so that sign-off's
# [frozen] except list and the timing reports find them by name.
proc eco_init {prefix} {
  set ::eco_prefix  $prefix
  set ::eco_count   0
  set ::eco_added   {}
  set ::eco_reused  {}
  set ::eco_touched [dict create]
  set ::eco_pool    {}
  set ::eco_beside  {}
}

proc eco_block {} {
  return [ord::get_db_block]
}

proc eco_name {} {
  incr ::eco_count
  return ${::eco_prefix}_$::eco_count
}

proc eco_touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc eco_net {} {
  set net [odb::dbNet_create [eco_block] [eco_name]_net]
  eco_touch $net
  return $net
}

proc eco_connect {iterm net} {
  eco_touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

proc eco_disconnect {iterm} {
  eco_touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
}

proc eco_find_inst {pattern} {
  set found {}
  foreach inst [[eco_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern, not one"
  }
  return [lindex $found 0]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Registers by their RTL names. The database escapes the brackets of bit
# indices, and synthesis appends the kind of flop after a dollar sign.
proc eco_escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_register {name} {
  set found {}
  foreach inst [[eco_block] getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {$plain eq $name || [string first "$name\$" $plain] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# Cell functions from the Liberty
# ----------------------------------------------------------------------------

# Inputs, output and a Tcl expression over v(PIN) of a single-output
# combinational cell; empty for flops, clock gates, ties, macros and others.
proc eco_function {master} {
  if {[info exists ::eco_functions($master)]} {
    return $::eco_functions($master)
  }
  set result ""
  set cells [get_lib_cells -quiet */$master]
  if {[llength $cells]} {
    set inputs {}
    set outputs {}
    foreach pin [get_lib_pins -quiet */$master/*] {
      set direction [get_property $pin direction]
      set name [get_property $pin name]
      if {$direction eq "input"} { lappend inputs $name }
      if {$direction eq "output"} { lappend outputs [list $name [$pin function]] }
    }
    set inputs [lsort -unique $inputs]
    set outputs [lsort -unique -index 0 $outputs]
    if {[llength $outputs] == 1 && [llength $inputs]} {
      lassign [lindex $outputs 0] output text
      set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text]
      set pure [expr {$text ne ""}]
      foreach name $names {
        if {$name ni $inputs} { set pure 0 }
      }
      if {$pure} {
        regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$v(&)} expression
        set expression [string map {! ~ * & + |} $expression]
        set result [list $inputs $output $expression]
      }
    }
  }
  set ::eco_functions($master) $result
  return $result
}

# ----------------------------------------------------------------------------
# Exhaustive values over a few source nets
# ----------------------------------------------------------------------------

# Each value is an integer with one bit for each of the 2^n assignments of
# the n sources.
proc eco_variable {index count} {
  set block [expr {1 << $index}]
  set value [expr {((1 << $block) - 1) << $block}]
  set width [expr {2 * $block}]
  while {$width < (1 << $count)} {
    set value [expr {$value | ($value << $width)}]
    set width [expr {2 * $width}]
  }
  return [expr {$value & ((1 << (1 << $count)) - 1)}]
}

# Values and logic depths of every net that depends on the sources alone,
# through combinational cells. Returns a dict: net name -> {value depth}.
proc eco_evaluate {sources} {
  set count [llength $sources]
  set known [dict create]
  set index 0
  foreach net $sources {
    dict set known [$net getName] [list [eco_variable $index $count] 0]
    incr index
  }
  return [eco_propagate $known [expr {(1 << (1 << $count)) - 1}]]
}

# Values given for some nets (name -> {value depth}) carried forward
# through every combinational cell whose inputs all have one.
proc eco_propagate {known mask} {
  set front {}
  dict for {name entry} $known {
    lappend front [[eco_block] findNet $name]
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach load [eco_loads $net] {
        set inst [$load getInst]
        set function [eco_function [[$inst getMaster] getName]]
        if {$function eq ""} continue
        lassign $function inputs output expression
        set out [[$inst findITerm $output] getNet]
        if {$out eq "NULL" || [dict exists $known [$out getName]]} continue
        set ready 1
        set depth 0
        foreach pin $inputs {
          set in [[$inst findITerm $pin] getNet]
          if {$in eq "NULL" || ![dict exists $known [$in getName]]} { set ready 0; break }
          lassign [dict get $known [$in getName]] v($pin) level
          set depth [expr {max($depth, $level)}]
        }
        if {!$ready} continue
        dict set known [$out getName] [list [expr "($expression) & $mask"] [expr {$depth + 1}]]
        lappend next $out
      }
    }
    set front $next
  }
  return $known
}

# Random patterns of the given width, each bit 1 with the probability
proc eco_random {width probability} {
  set value 0
  for {set i 0} {$i < $width} {incr i} {
    if {rand() < $probability} { set value [expr {$value | (1 << $i)}] }
  }
  return $value
}

# Product terms among the evaluated nets: {net polarity indices depth}, the
# polarity "pos" where the net is the AND of the sources at the indices and
# "neg" where it is its complement.
proc eco_products {known count} {
  set mask [expr {(1 << (1 << $count)) - 1}]
  for {set k 0} {$k < $count} {incr k} {
    set variables($k) [eco_variable $k $count]
  }
  set products {}
  dict for {name entry} $known {
    lassign $entry value depth
    foreach polarity {pos neg} {
      set term [expr {$polarity eq "pos" ? $value : ($mask ^ $value)}]
      if {$term == 0} continue
      set indices {}
      set product $mask
      for {set k 0} {$k < $count} {incr k} {
        if {($term & $variables($k)) == $term} {
          lappend indices $k
          set product [expr {$product & $variables($k)}]
        }
      }
      if {[llength $indices] && $product == $term} {
        lappend products [list $name $polarity $indices $depth]
      }
    }
  }
  return $products
}

# ----------------------------------------------------------------------------
# Gates for the new logic
# ----------------------------------------------------------------------------

# Pool entries are free cells already placed: spare gates and gates that an
# edit leaves without loads. Each is {inst family arity}.
proc eco_family {master} {
  if {[regexp {^(AND|NAND|OR|NOR)([2-4])x} $master -> family arity]} {
    return [list $family $arity]
  }
  if {[string match INVx* $master]} {
    return [list INV 1]
  }
  return ""
}

proc eco_pool_add {inst} {
  set kind [eco_family [[$inst getMaster] getName]]
  if {$kind eq ""} return
  lappend ::eco_pool [list $inst {*}$kind]
}

proc eco_spares {} {
  foreach inst [[eco_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[string match spare_flop_* [$inst getName]] || [string match spare_tie_* [$inst getName]]} continue
    set output [eco_output $inst]
    if {$output eq "" || [$output getNet] ne "NULL"} continue
    eco_pool_add $inst
  }
}

proc eco_distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# A free cell of the family near (x, y) within reach, else a new one. New
# gates are the x2 RVT ones, because the nets of a change tend to be longer
# than those that placement made.
set eco_masters {
  AND  AND2x2_ASAP7_75t_R
  NAND NAND2x2_ASAP7_75t_R
  OR   OR2x2_ASAP7_75t_R
  NOR  NOR2x2_ASAP7_75t_R
  INV  INVx2_ASAP7_75t_R
  TIE  TIELOx1_ASAP7_75t_L
  DRIVE     BUFx4_ASAP7_75t_R
  DRIVE_INV INVx4_ASAP7_75t_R
}

# The nearest free cell of one of the families within reach, as
# {family index}, or empty
proc eco_free {families inputs x y reach} {
  set best ""
  set best_distance $reach
  set index 0
  foreach entry $::eco_pool {
    lassign $entry inst kind arity
    if {$kind in $families && $arity >= [llength $inputs]} {
      set distance [eco_distance $inst $x $y]
      if {$distance <= $best_distance} {
        set best [list $kind $index]
        set best_distance $distance
      }
    }
    incr index
  }
  return $best
}

proc eco_gate {family inputs x y reach} {
  set free [eco_free [list $family] $inputs $x $y $reach]
  if {$free ne ""} {
    set index [lindex $free 1]
    set inst [lindex $::eco_pool $index 0]
    set ::eco_pool [lreplace $::eco_pool $index $index]
    $inst setDoNotTouch 0
    lappend ::eco_reused $inst
  } else {
    set master [[ord::get_db] findMaster [dict get $::eco_masters $family]]
    set inst [odb::dbInst_create [eco_block] $master [eco_name]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::eco_added $inst
  }
  # unused inputs of a wider cell repeat the last signal
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  set pins [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $pins]
  set index 0
  foreach iterm $pins {
    set net [lindex $inputs [expr {min($index, [llength $inputs] - 1)}]]
    eco_connect $iterm $net
    incr index
  }
  set out [eco_net]
  eco_connect [eco_output $inst] $out
  return $out
}

proc eco_centre {nets} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  return [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]]
}

# The AND of signals, each {net polarity depth}: a "pos" net is the term, a
# "neg" one its complement. Two signals of one polarity are joined at a time,
# the earliest first, so the latest ones meet in the last gate. Returns
# {net polarity}.
proc eco_and {signals reach} {
  while {[llength $signals] > 1} {
    set signals [lsort -integer -index 2 $signals]
    set first [lindex $signals 0]
    set partner ""
    for {set i 1} {$i < [llength $signals]} {incr i} {
      if {[lindex $signals $i 1] eq [lindex $first 1]} {
        set partner $i
        break
      }
    }
    if {$partner eq ""} {
      # one signal of each polarity: the earlier one is inverted
      lassign $first net polarity depth
      lassign [eco_centre [list $net]] x y
      set inverted [eco_gate INV [list $net] $x $y $reach]
      set flipped [expr {$polarity eq "pos" ? "neg" : "pos"}]
      set signals [lreplace $signals 0 0 [list $inverted $flipped [expr {$depth + 1}]]]
      continue
    }
    set second [lindex $signals $partner]
    set signals [lreplace [lreplace $signals $partner $partner] 0 0]
    set polarity [lindex $first 1]
    set inputs [list [lindex $first 0] [lindex $second 0]]
    set depth [expr {max([lindex $first 2], [lindex $second 2]) + 1}]
    lassign [eco_centre $inputs] x y
    if {$polarity eq "pos"} {
      set families {NAND neg AND pos}
    } else {
      set families {NOR pos OR neg}
    }
    # a free cell of either family before a new one
    set free [eco_free [dict keys $families] $inputs $x $y $reach]
    if {$free ne ""} {
      set family [lindex $free 0]
      set out [eco_gate $family $inputs $x $y $reach]
    } else {
      set family [lindex $families 0]
      set out [eco_gate $family $inputs $x $y 0]
    }
    set result [dict get $families $family]
    lappend signals [list $out $result $depth]
  }
  lassign [lindex $signals 0] net polarity
  return [list $net $polarity]
}

# The signal in the asked polarity, with an inverter where it differs
proc eco_polarity {signal wanted reach} {
  lassign $signal net polarity
  if {$polarity eq $wanted} {
    return $net
  }
  lassign [eco_centre [list $net]] x y
  return [eco_gate INV [list $net] $x $y $reach]
}

# The loads of a new signal are driven by a new buffer, or by an inverter
# where they read the other polarity, placed beside the cell that forms the
# signal: that may be a freed x1 gate far from the loads.
proc eco_deliver {signal wanted loads} {
  set out [eco_buffer $signal $wanted]
  foreach load $loads { eco_connect $load $out }
}

proc eco_buffer {signal wanted} {
  lassign $signal net polarity
  set family [expr {$polarity eq $wanted ? "DRIVE" : "DRIVE_INV"}]
  set master [[ord::get_db] findMaster [dict get $::eco_masters $family]]
  set driver [odb::dbInst_create [eco_block] $master [eco_name]]
  lassign [eco_centre [list $net]] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  lappend ::eco_added $driver
  lappend ::eco_beside $driver
  eco_connect [$driver findITerm A] $net
  set out [eco_net]
  eco_connect [$driver findITerm Y] $out
  return $out
}

# A new cell of the master at the mean place of its input nets, its pins
# on the nets given (pin -> net). Returns the net of the output pin.
proc eco_cell {master output pins} {
  set inst [odb::dbInst_create [eco_block] [[ord::get_db] findMaster $master] [eco_name]]
  lassign [eco_centre [dict values $pins]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_added $inst
  dict for {pin net} $pins {
    eco_connect [$inst findITerm $pin] $net
  }
  set out [eco_net]
  eco_connect [$inst findITerm $output] $out
  return $out
}

# ----------------------------------------------------------------------------
# Cells left without loads
# ----------------------------------------------------------------------------

# Gates in the cone of the nets that drive nothing any more are freed, and
# their output nets removed; nets named in keep stay. Returns the freed
# cells, which later edits may take and eco_tie_kept ties off.
proc eco_sweep {nets {keep {}}} {
  set kept {}
  set front {}
  foreach net $nets { lappend front [$net getName] }
  while {[llength $front]} {
    set next {}
    foreach name [lsort -unique $front] {
      set net [[eco_block] findNet $name]
      if {$net eq "NULL" || $name in $keep} continue
      if {[llength [eco_loads $net]] || [llength [$net getBTerms]]} continue
      set driver [eco_driver $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      if {[eco_function [[$inst getMaster] getName]] eq ""} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [[$iterm getNet] getName]
          eco_disconnect $iterm
        }
      }
      eco_disconnect $driver
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict unset ::eco_touched $name
      odb::dbNet_destroy $net
      lappend kept $inst
    }
    set front $next
  }
  return $kept
}

# The cells kept by the sweep that no later edit took get a tie cell each
# group and the spares' dont-touch.
proc eco_tie_kept {kept} {
  set free {}
  foreach inst $kept {
    if {$inst ni $::eco_reused} { lappend free $inst }
  }
  if {![llength $free]} return
  set sum_x 0
  set sum_y 0
  foreach inst $free {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set master [[ord::get_db] findMaster [dict get $::eco_masters TIE]]
  set tie [odb::dbInst_create [eco_block] $master [eco_name]]
  $tie setLocation [expr {$sum_x / [llength $free]}] [expr {$sum_y / [llength $free]}]
  $tie setPlacementStatus PLACED
  lappend ::eco_added $tie
  set net [eco_net]
  eco_connect [$tie findITerm L] $net
  foreach inst $free {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { eco_connect $iterm $net }
    }
    $inst setDoNotTouch 1
  }
  puts "cells kept as spares on [$net getName]: [llength $free]"
}

# ----------------------------------------------------------------------------
# Cloned cones
# ----------------------------------------------------------------------------

# Copies the part of the cone behind the net that depends on a mapped net,
# with each mapped net replaced (map: old net name -> new net). Gates that
# depend on no mapped net are shared. Returns the copy's net.
proc eco_clone {net map} {
  set name [$net getName]
  if {[dict exists $map $name]} {
    return [dict get $map $name]
  }
  if {[info exists ::eco_clones($name)]} {
    return $::eco_clones($name)
  }
  set driver [eco_driver $net]
  if {$driver eq ""} {
    return $net
  }
  set inst [$driver getInst]
  set function [eco_function [[$inst getMaster] getName]]
  if {$function eq ""} {
    return $net
  }
  set inputs {}
  set changed 0
  foreach pin [lindex $function 0] {
    set in [[$inst findITerm $pin] getNet]
    set copy [eco_clone $in $map]
    if {$copy ne $in} { set changed 1 }
    lappend inputs $pin $copy
  }
  if {!$changed} {
    set ::eco_clones($name) $net
    return $net
  }
  set copy [odb::dbInst_create [eco_block] [$inst getMaster] [eco_name]]
  lassign [$inst getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  lappend ::eco_added $copy
  foreach {pin in} $inputs {
    eco_connect [$copy findITerm $pin] $in
  }
  set out [eco_net]
  eco_connect [$copy findITerm [lindex $function 1]] $out
  set ::eco_clones($name) $out
  return $out
}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# The chain element after a flop: the next SI pin, reached directly or
# through the buffers and inverters that scan or hold repair put on the
# link, "port" for a scan_out port, or empty.
proc eco_chain_successor {flop} {
  set front [list [[$flop findITerm QN] getNet]]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend next [[eco_output $inst] getNet]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return port }
      }
    }
    set front $next
  }
  return ""
}

# A new flop of the template's master on the template's clock net and
# shift enable, named as given, beside it
proc eco_flop {template name} {
  set flop [odb::dbInst_create [eco_block] [$template getMaster] $name]
  lassign [$template getLocation] x y
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  lappend ::eco_added $flop
  eco_connect [$flop findITerm CLK] [[$template findITerm CLK] getNet]
  eco_connect [$flop findITerm SE] [[$template findITerm SE] getNet]
  set out [odb::dbNet_create [eco_block] [eco_name]_q]
  eco_connect [$flop findITerm QN] $out
  return $flop
}

# Spare flops whose data input is still tied: free for a change
proc eco_spare_flops {} {
  set ::eco_spare_flops {}
  foreach inst [[eco_block] getInsts] {
    if {![string match spare_flop_* [$inst getName]]} continue
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL" || ![string match spare_tie_* [$data getName]]} continue
    lappend ::eco_spare_flops $inst
  }
}

# The free spare flop nearest the template (or the place given) among
# those on a leaf of the template's clock, renamed as given, with its data
# input freed; empty when there is none. It keeps its place, leaf and chain
# place.
proc eco_spare_flop {template name {near ""}} {
  set root [clock_root [$template findITerm CLK]]
  if {$near eq ""} {
    set near [$template getLocation]
  }
  lassign $near x y
  set best ""
  foreach flop $::eco_spare_flops {
    if {[clock_root [$flop findITerm CLK]] ne $root} continue
    if {$best eq "" || [eco_distance $flop $x $y] < [eco_distance $best $x $y]} {
      set best $flop
    }
  }
  if {$best eq ""} {
    return ""
  }
  set index [lsearch -exact $::eco_spare_flops $best]
  set ::eco_spare_flops [lreplace $::eco_spare_flops $index $index]
  puts "[$best getName] on $root serves as $name"
  $best rename $name
  eco_disconnect [$best findITerm D]
  lappend ::eco_reused $best
  return $best
}

# Shifts the flops in, in the order given, right after the anchor flop,
# behind any buffer on the anchor's link.
proc eco_chain_insert {anchor flops} {
  set successor [eco_chain_successor $anchor]
  if {$successor eq ""} {
    error "[$anchor getName] ends no chain link"
  }
  if {$successor eq "port"} {
    error "[$anchor getName] ends its chain at a port; pick another anchor"
  }
  set previous [$successor getNet]
  foreach flop $flops {
    eco_connect [$flop findITerm SI] $previous
    set previous [[$flop findITerm QN] getNet]
  }
  eco_connect $successor $previous
}

# ----------------------------------------------------------------------------
# Placement and routing of the change
# ----------------------------------------------------------------------------

# New cells go to the mean place of the cells they connect to, and only they
# are legalized: every other cell is locked meanwhile.
proc eco_place {} {
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $::eco_added {
      if {$inst in $::eco_beside} continue
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} continue
          lassign [[$other getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      }
    }
  }
  set locked {}
  foreach inst [[eco_block] getInsts] {
    if {$inst in $::eco_added} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc eco_report_counts {} {
  puts [format "ECO cells added %d, spare or freed cells used %d, nets touched %d" \
    [llength $::eco_added] [llength $::eco_reused] [dict size $::eco_touched]]
  foreach inst $::eco_added {
    puts "  added [$inst getName] [[$inst getMaster] getName]"
  }
  foreach inst $::eco_reused {
    puts "  used  [$inst getName] [[$inst getMaster] getName]"
  }
}

# Global route's incremental mode reroutes a net only when the places of
# its pins differ from those it knew when the mode opened. A net that a
# repair made before the mode opened (a hold buffer's output, for one), and
# whose cells did not move after, keeps no guide, and detailed route leaves
# it without a wire (R23d). Such a net is made anew inside the incremental
# window: a new net takes its pins and then its name, so that global route
# sees a new net and routes it.
proc eco_renew_nets {nets} {
  set block [eco_block]
  foreach net $nets {
    set name [$net getName]
    set type [$net getSigType]
    set fresh [odb::dbNet_create $block ${name}__renew]
    $fresh setSigType $type
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
  }
}

# Signal and clock nets with two or more pins and no wire.
proc eco_unrouted_nets {} {
  set missing {}
  foreach net [[eco_block] getNets] {
    if {[$net isSpecial]} continue
    set type [$net getSigType]
    if {$type ne "SIGNAL" && $type ne "CLOCK"} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend missing $net
    }
  }
  return $missing
}

proc eco_detailed_route {drt_passes report} {
  set block [eco_block]
  # The router can stop on a pin without an access point on a net that the
  # change did not touch (DRT-1231). That net's wires are removed too, and
  # the route runs again from the guides.
  for {set attempt 0} {1} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {
      detailed_route -output_drc $::reports/$report -droute_end_iter $drt_passes -verbose 1
    } message]
    set log [utl::redirectStringEnd]
    puts $log
    if {!$failed} break
    if {$attempt >= 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name]} {
      error $message
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set net [$iterm getNet]
    puts "DRT-1231 at $inst_name/$pin_name: wires of [$net getName] removed, route again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The wires of every touched net are removed and routed again, globally
# and then in detail. ROUTE=global stops after the global route. Every
# signal net must have a wire at the end: a net left without one is routed
# once more, and the stage fails if any is still open.
proc eco_route {drt_passes} {
  global top_routing_layer
  set block [eco_block]
  set nets {}
  dict for {name flag} $::eco_touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    lappend nets $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "nets to route again: [llength $nets]"
  set report eco_change_drc.rpt
  if {[info exists ::eco_drc_report]} {
    set report $::eco_drc_report
  }
  global_route -end_incremental -verbose
  if {[info exists ::env(ROUTE)] && $::env(ROUTE) eq "global"} {
    puts "detailed route left out (ROUTE=global)"
    return
  }
  eco_detailed_route $drt_passes $report
  set missing [eco_unrouted_nets]
  if {[llength $missing] > 0} {
    puts "nets without a wire after detailed route: [llength $missing]"
    foreach net $missing {
      puts "  no wire: [$net getName]"
    }
    global_route -start_incremental
    eco_renew_nets $missing
    global_route -end_incremental -verbose
    eco_detailed_route $drt_passes $report
    set missing [eco_unrouted_nets]
    if {[llength $missing] > 0} {
      foreach net $missing {
        puts "  still no wire: [$net getName]"
      }
      error "[llength $missing] nets have no wire after the second route"
    }
  }
  puts "every signal net has a wire"
}
