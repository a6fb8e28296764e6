# ============================================================================
# handoff_check.tcl : reads one hand-off view back
# ============================================================================

source flow/settings.tcl

set views $::env(VIEWS_DIR)
set check $::env(CHECK)
if {$level eq "tme_top"} {
  set slice_views $::env(VIEWS_SLICE)
}

proc fail {text} {
  global check level
  puts "FAIL  $check $level: $text"
  exit 1
}

proc pass {text} {
  global check level
  puts "PASS  $check $level: $text"
}

# A file from the environment, so that a planted fault can stand in
proc view_file {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Runs a script at the global level and fails on any warning or error.
# The fill, decap and tap cells have no timing view, so the netlist reader's
# black boxes for them are expected.
proc quiet {what script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    fail "$what: $message"
  }
  regsub -all -line {^Warning 198: .* module (FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+ not found\. Creating black box for \S+\.$} $log {} log
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $log]
  if {[llength $warnings]} {
    fail "$what: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  return $log
}

# Ports of the netlist's top module, one name a bit
proc netlist_ports {netlist} {
  global level
  set ports {}
  set file [open $netlist]
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp "^module $level " $line]} { set inside 1 }
    if {!$inside} continue
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+);} $line -> direction high low name]} {
      if {$high eq ""} {
        lappend ports $name
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          lappend ports "$name\[$bit\]"
        }
      }
    } elseif {[regexp {^\s*(wire|\S+_ASAP7|endmodule)} $line]} {
      break
    }
  }
  close $file
  return [lsort $ports]
}

# Netlist of the level linked against one corner's libraries
proc link_netlist {corner} {
  global views level
  set libraries [concat [cell_libraries $corner] [macro_libraries $corner]]
  quiet "libraries $corner" [list foreach library $libraries {read_liberty $library}]
  quiet netlist {
    read_verilog $views/$level.v
    link_design $level
  }
}

if {$check ni {lef lib sdc spef}} {
  error "CHECK must be lef, lib, sdc or spef, not $check"
}

# The kit's suppression file calls the openroad command, which sta lacks.
if {[info commands suppress_message] ne ""} {
  source $platform/liberty_suppressions.tcl
} else {
  suppress_msg 1212
}

# ----------------------------------------------------------------------------
# Abstract against the tech LEF and the netlist's ports
# ----------------------------------------------------------------------------

if {$check eq "lef"} {
  set lef [view_file VIEW_FILE $views/$level.lef]
  read_lef $tech_lef
  read_lef $lef
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fail "$lef defines no macro $level"
  }
  set pins {}
  set supplies 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      incr supplies
      continue
    }
    lappend pins [$mterm getName]
    if {![llength [$mterm getMPins]]} {
      fail "pin [$mterm getName] has no shape"
    }
  }
  set ports [netlist_ports $views/$level.v]
  set missing [lmap port $ports { if {$port in $pins} continue; set port }]
  set extra   [lmap pin $pins { if {$pin in $ports} continue; set pin }]
  if {[llength $missing] || [llength $extra]} {
    fail "[llength $missing] ports missing ([lrange $missing 0 4]), [llength $extra] pins not in the netlist ([lrange $extra 0 4])"
  }
  if {$supplies < 2} {
    fail "$supplies supply pins"
  }
  set width  [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  pass "[llength $pins] signal pins as in the netlist, $supplies supply pins, $width x $height um"
}

# ----------------------------------------------------------------------------
# Timing models: read by sta, faster at FF than at SS
# ----------------------------------------------------------------------------

if {$check eq "lib"} {
  set models [dict create \
    SS [view_file VIEW_SLOW $views/${level}_SS.lib] \
    TT $views/${level}_TT.lib \
    FF [view_file VIEW_FAST $views/${level}_FF.lib]]
  set arcs [dict create]
  dict for {corner model} $models {
    quiet "read_liberty $model" [list read_liberty $model]
    set file [open $model]
    set text [read $file]
    close $file
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
      fail "$model has no nominal voltage"
    }
    dict set arcs $corner voltage $voltage

    # first value of each pin's clock-to-output and setup tables
    set pin ""
    set type ""
    set count 0
    foreach line [split $text "\n"] {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
      if {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} continue
      if {[regexp {^\s*(cell_rise|rise_constraint)\(} $line -> table]} {
        set wanted [expr {($type eq "rising_edge" && $table eq "cell_rise") ||
                          ($type eq "setup_rising" && $table eq "rise_constraint")}]
        continue
      }
      if {[info exists wanted] && $wanted && [regexp {values\("\s*([-0-9.eE+]+)} $line -> value]} {
        dict set arcs $corner $type $pin $value
        set wanted 0
        incr count
      }
    }
    if {!$count} {
      fail "$model has no clock-to-output or setup arcs"
    }
  }
  # Every clock-to-output is shorter at FF. A setup value is the data path
  # less the clock path and mostly negative, so the range of setup values
  # must shrink toward zero at FF at both ends. A single setup arc can grow
  # where its data path is mostly wire, whose delay the kit's one RC corner
  # keeps at every corner, while its clock path shrinks. Such arcs are
  # listed and do not fail.
  set slow [dict get $arcs SS rising_edge]
  set fast [dict get $arcs FF rising_edge]
  if {[lsort [dict keys $slow]] ne [lsort [dict keys $fast]]} {
    fail "clock-to-output arcs of SS and FF are on different pins"
  }
  set wrong [lmap {pin value} $slow {
    if {[dict get $fast $pin] < $value} continue
    list $pin SS $value FF [dict get $fast $pin]
  }]
  if {[llength $wrong]} {
    fail "[llength $wrong] of [dict size $slow] clock-to-output arcs not faster at FF, first: [lindex $wrong 0]"
  }
  set ratios [lsort -real [lmap {pin value} $slow { expr {[dict get $fast $pin] / $value} }]]
  pass [format "%d clock-to-output arcs, largest %.1f ps at SS and %.1f ps at FF, FF/SS %.2f to %.2f" \
    [dict size $slow] [tcl::mathfunc::max {*}[dict values $slow]] [tcl::mathfunc::max {*}[dict values $fast]] \
    [lindex $ratios 0] [lindex $ratios end]]

  set slow [dict get $arcs SS setup_rising]
  set fast [dict get $arcs FF setup_rising]
  if {[lsort [dict keys $slow]] ne [lsort [dict keys $fast]]} {
    fail "setup arcs of SS and FF are on different pins"
  }
  set slow_range [list [tcl::mathfunc::min {*}[dict values $slow]] [tcl::mathfunc::max {*}[dict values $slow]]]
  set fast_range [list [tcl::mathfunc::min {*}[dict values $fast]] [tcl::mathfunc::max {*}[dict values $fast]]]
  if {[lindex $fast_range 0] <= [lindex $slow_range 0] || [lindex $fast_range 1] >= [lindex $slow_range 1]} {
    fail "setup from $fast_range ps at FF, not inside $slow_range ps at SS"
  }
  set nearer 0
  dict for {pin value} $slow {
    set other [dict get $fast $pin]
    if {abs($other) < abs($value)} {
      incr nearer
    }
    if {$value > 0 && $other >= $value} {
      puts "note: setup at $pin grows from $value ps at SS to $other ps at FF"
    }
  }
  pass [format "%d setup arcs, %.1f to %.1f ps at SS and %.1f to %.1f ps at FF, %d nearer zero at FF" \
    [dict size $slow] {*}$slow_range {*}$fast_range $nearer]
  if {[dict get $arcs SS voltage] >= [dict get $arcs FF voltage]} {
    fail "SS model at [dict get $arcs SS voltage] V, FF at [dict get $arcs FF voltage] V"
  }
}

# ----------------------------------------------------------------------------
# Constraints on the final netlist
# ----------------------------------------------------------------------------

if {$check eq "sdc"} {
  set sdc [view_file VIEW_FILE $views/$level.$::env(MODE).sdc]
  set file [open $sdc]
  set text [read $file]
  close $file
  foreach word {source include at_mean_arrival clock_arrival /opt/ flow/settings} {
    if {[regexp -line "^\[^#\]*$word" $text]} {
      fail "$sdc uses '$word'"
    }
  }
  link_netlist SS
  quiet "read_sdc $sdc" [list read_sdc $sdc]
  set clocks [lmap clock [all_clocks] { get_name $clock }]
  if {![llength $clocks]} {
    fail "$sdc defines no clock"
  }
  set references [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $text]
  pass "read without a warning, clocks $clocks, [llength [lsort -unique $references]] reference pins"
}

# ----------------------------------------------------------------------------
# Parasitics of one corner on the final netlist
# ----------------------------------------------------------------------------

if {$check eq "spef"} {
  set corner $::env(CORNER)
  set spef [view_file VIEW_FILE $views/${level}_$corner.spef]
  link_netlist $corner
  quiet "read_spef $spef" [list read_spef $spef]
  sta::redirect_string_begin
  report_parasitic_annotation
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {![regexp {Found (\d+) unannotated drivers} $log -> unannotated]} {
    fail "no annotation report"
  }
  set nets [llength [get_nets *]]
  if {$unannotated > 0.01 * $nets} {
    fail "$unannotated of $nets nets without parasitics"
  }
  pass "read without a warning, $unannotated of $nets nets without parasitics"
}
