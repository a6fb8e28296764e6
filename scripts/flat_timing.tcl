# ============================================================================
# flat_timing.tcl : flat timing of the top with its slices
# ============================================================================

set mode      $::env(MODE)
set corner    $::env(CORNER)
set out       $::env(OUT)
set top_dir   build/tme_top
set slice_dir build/tme_slice
if {[info exists ::env(TOP_DIR)]}   { set top_dir   $::env(TOP_DIR) }
if {[info exists ::env(SLICE_DIR)]} { set slice_dir $::env(SLICE_DIR) }

proc switch_set {name} {
  return [expr {[info exists ::env($name)] && $::env($name) eq "1"}]
}
set fault        [switch_set FAULT]
set no_spef      [switch_set FLAT_NO_SPEF]
set ideal_clocks [switch_set FLAT_IDEAL_CLOCKS]
set development  [expr {$no_spef || $ideal_clocks}]

if {$mode ni {func shift} || $corner ni {SS FF}} {
  error "MODE must be func or shift and CORNER SS or FF, not $mode $corner"
}

file mkdir $out
set report [open $out/${mode}_$corner.rpt w]
set faults {}
set start [clock seconds]

proc section {title} {
  global report start
  puts $report ""
  puts $report [string repeat - 78]
  puts $report [format "%-60s %15s" $title "[expr {[clock seconds] - $start}] s"]
  puts $report [string repeat - 78]
}

proc fault {text} {
  global report faults
  puts $report "FAULT: $text"
  lappend faults $text
}

# Runs a command and copies what it prints into the report.
proc captured {command} {
  global report
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set log [sta::redirect_string_end]
  puts -nonewline $report $log
  if {$failed} {
    error $message
  }
  return $log
}

# Ends the session with the result line that the driver reads. A
# development run never passes.
proc finish {values} {
  global report faults mode corner no_spef ideal_clocks development fault
  section Result
  if {$no_spef} {
    puts $report "DEVELOPMENT RUN: no parasitics (FLAT_NO_SPEF=1), not a sign-off result"
  }
  if {$ideal_clocks} {
    puts $report "DEVELOPMENT RUN: ideal clocks (FLAT_IDEAL_CLOCKS=1), not a sign-off result"
  }
  if {[llength $faults]} {
    set verdict FAIL
  } elseif {$development} {
    set verdict DEVELOPMENT
  } else {
    set verdict PASS
  }
  puts $report [format "result mode=%s corner=%s parasitics=%s clocks=%s fault=%d %s verdict=%s" \
    $mode $corner [expr {$no_spef ? "none" : "spef"}] [expr {$ideal_clocks ? "ideal" : "propagated"}] \
    $fault $values $verdict]
  close $report
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

puts $report "flat timing of tme_top with u_slice0 to u_slice3, mode $mode, corner $corner"
if {$fault} {
  puts $report "FAULT RUN: clock periods tightened by 60%"
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

section Inputs

set top_netlist   $top_dir/final.v
set slice_netlist $slice_dir/final.v
set top_spef      $top_dir/final.spef
set slice_spef    $slice_dir/final.spef
set inputs [list $slice_netlist $top_netlist]
if {!$no_spef} {
  lappend inputs $top_spef $slice_spef
}
set missing 0
foreach file $inputs {
  if {![file exists $file]} {
    fault "$file is missing"
    incr missing
    continue
  }
  puts $report "$file  [clock format [file mtime $file] -format {%Y-%m-%d %H:%M}]"
}
if {$missing} {
  finish ""
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set ::env(LEVEL) tme_top
source flow/settings.tcl

section "Libraries ($corner)"

# The platform's suppression file calls an OpenROAD command, so its one
# message is suppressed here by the OpenSTA command.
suppress_msg 1212

set libraries [concat [cell_libraries $corner] [lsort [glob $platform/lib/NLDM/fakeram*.lib]]]
foreach library $libraries {
  if {![file exists $library]} {
    fault "Liberty $library is missing"
    finish ""
  }
}
set log [captured {
  foreach library $libraries {
    read_liberty $library
  }
}]
puts $report "[llength $libraries] files read"
if {[regexp -line {^.*(Warning|Error).*$} $log line]} {
  fault "Liberty: $line"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

section Netlists

set log [captured {
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design tme_top
}]

# Taps, fillers and decaps have no Liberty view and become black boxes.
# Any other unknown module is a fault.
foreach line [split $log "\n"] {
  if {[regexp {module (\S+) not found} $line -> module] &&
      [regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    continue
  }
  if {[regexp {Warning|Error} $line]} {
    fault "link: $line"
  }
}

set slices [get_cells u_slice*]
if {[llength $slices] != 4} {
  fault "[llength $slices] slice instances, not 4"
}
foreach slice $slices {
  set cells [llength [get_cells [get_full_name $slice]/*]]
  puts $report "[get_full_name $slice]: $cells cells"
  if {!$cells} {
    fault "[get_full_name $slice] holds no cells"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

section Parasitics

# OpenSTA reads the internal node NAME:N of a net as pin N of instance NAME
# when an instance carries the net's name (a tie cell and its net), and warns.
# Such nodes are counted. Any other warning is a fault.
proc spef_warnings {log prefix} {
  set clashes 0
  foreach line [split $log "\n"] {
    if {[regexp {pin (\S+):\d+ not found} $line -> name] &&
        [llength [get_cells -quiet $prefix$name]] && [llength [get_nets -quiet $prefix$name]]} {
      incr clashes
      continue
    }
    if {[regexp {Warning|Error} $line]} {
      fault "parasitics: $line"
    }
  }
  return $clashes
}

if {$no_spef} {
  puts $report "FLAT_NO_SPEF=1: no parasitics read, wires are ideal"
} else {
  sta::redirect_string_begin
  read_spef $top_spef
  set clashes [spef_warnings [sta::redirect_string_end] ""]
  foreach index {0 1 2 3} {
    sta::redirect_string_begin
    read_spef -path u_slice$index $slice_spef
    incr clashes [spef_warnings [sta::redirect_string_end] u_slice$index/]
  }
  puts $report "$clashes nodes named like an instance pin were not read"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

section Constraints

set sdc constraints/tme_top.$mode.sdc
if {$fault} {
  set file [open $sdc]
  set lines {}
  set planted 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(create_clock.*-period\s+)([0-9.]+)(.*)$} $line -> head period tail]} {
      set line "$head[format %.1f [expr {0.4 * $period}]]$tail"
      incr planted
    }
    lappend lines $line
  }
  close $file
  if {!$planted} {
    error "$sdc has no create_clock -period to tighten"
  }
  set sdc $out/tme_top.$mode.fault.sdc
  set file [open $sdc w]
  puts -nonewline $file [join $lines "\n"]
  close $file
}
puts $report $sdc

# Port budgets count from the built tree. With ideal clocks they count from
# the clock edge, as before the tree.
if {!$ideal_clocks} {
  set ::clock_tree_built 1
}
if {[catch {captured {source $sdc}} message]} {
  fault "$sdc: $message"
  finish ""
}
if {!$ideal_clocks} {
  set_propagated_clock [all_clocks]
}

# The top's constraints derate only the top's SRAMs. The bucket and staging
# macros in the slices get the same 10% here, as in the slice's constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

foreach clock [all_clocks] {
  puts $report [format "%-10s %8.1f ps" [get_name $clock] [get_property $clock period]]
}
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  puts $report "port budgets of $clock count from $pin"
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

section Annotation

# A driver counts when it is connected and is no tie cell, whose constant
# carries no timing. Spare gates have unconnected outputs.
set unannotated 0
if {!$no_spef} {
  set log [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found \d+ unannotated drivers} $log] || ![regexp {Found \d+ partially unannotated drivers} $log]} {
    fault "report_parasitic_annotation gave no count"
  }
  set floating 0
  set ties 0
  foreach line [split $log "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      fault "annotation: driver $name not found"
      continue
    }
    if {[get_nets -quiet -of_objects $pin] eq "NULL"} {
      incr floating
      continue
    }
    if {[llength [get_pins -quiet $name]] && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr ties
      continue
    }
    incr unannotated
  }
  puts $report "$floating unconnected outputs and $ties tie cells left out, $unannotated drivers counted"
  if {$unannotated} {
    fault "$unannotated drivers with unannotated or partly annotated nets"
  }
} else {
  puts $report "not checked: no parasitics"
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

set values "unannotated=$unannotated"
foreach {check side} {setup max hold min} {
  section "[string totitle $check] ($side)"
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  puts $report "worst slack $worst ps"
  puts $report "tns         $total ps"
  set paths [captured {
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
      -fields {slew cap fanout} -digits 1
  }]
  if {![string is double -strict $worst] || abs($worst) > 1e20 || [string match "*No paths found*" $paths]} {
    fault "$check: no path was timed"
    lappend values "${check}_wns=none" "${check}_tns=none"
    continue
  }
  if {$worst < 0} {
    fault [format "%s: worst slack %.1f ps, TNS %.1f ps" $check $worst $total]
  }
  lappend values [format "%s_wns=%.1f" $check $worst] [format "%s_tns=%.1f" $check $total]
}

finish [join $values]
