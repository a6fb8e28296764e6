# ============================================================================
# fence.tcl : placement region for the cells of one unit
# ============================================================================

# The netlist is flat and only registers keep their unit's name. A gate
# belongs to a unit when every register and port in its fan-out is the
# unit's own; gates shared with other units stay free.

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DLL|DHL)} [$master getName]]}]
}

proc mark_fanin {net marks_name tag} {
  upvar 1 $marks_name marks
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lreplace $stack end end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} continue
      set name [$inst getName]
      if {[info exists marks($name)] && ($marks($name) eq "other" || $marks($name) eq $tag)} continue
      set marks($name) $tag
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend stack [$input getNet]
        }
      }
    }
  }
}

proc unit_cells {unit} {
  set block [ord::get_db_block]
  array set marks {}
  set cells {}

  # Other units and output ports first
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      mark_fanin [$bterm getNet] marks other
    }
  }
  foreach pass {other own} {
    foreach inst [$block getInsts] {
      if {![is_register $inst]} continue
      set inside [string match "$unit.*" [$inst getName]]
      if {$inside != ($pass eq "own")} continue
      if {$inside} {
        lappend cells $inst
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in {SI SE CLK}} continue
        mark_fanin [$iterm getNet] marks $pass
      }
    }
  }

  foreach name [array names marks] {
    if {$marks($name) eq "own"} {
      lappend cells [$block findInst $name]
    }
  }
  if {![llength $cells]} {
    error "no cell belongs to $unit"
  }
  return $cells
}

# An exclusive region: the cells stay inside and every other cell outside.
proc fence_cells {name cells x0 y0 x1 y1} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block ${name}_region]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region ${name}_group]
  foreach inst $cells {
    $group addInst $inst
  }
  return $group
}

proc remove_fence {group} {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

proc find_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern, expected 1"
  }
  return [lindex $found 0]
}
