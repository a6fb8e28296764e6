# ============================================================================
# handoff_sdc.tcl : stand-alone SDC of one mode, as routed
# ============================================================================

source flow/settings.tcl

set build  $::env(VIEWS_BUILD)/$level
set views  $::env(VIEWS_DIR)
set mode   $::env(MODE)
set source_sdc constraints/$level.$mode.sdc
if {$level eq "tme_top"} {
  set slice_views $::env(VIEWS_SLICE)
}

# ----------------------------------------------------------------------------
# Routed database at every corner
# ----------------------------------------------------------------------------

set corners {SS TT FF}

read_db $build/final.odb
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach library [concat [cell_libraries $corner] [macro_libraries $corner]] {
    read_liberty -corner $corner $library
  }
}

# The kit's extraction rules hold one process corner, so every corner reads
# the one extraction.
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}

# ----------------------------------------------------------------------------
# Constraints as the flow reads them
# ----------------------------------------------------------------------------

# Sourced at the global level, so that the port budgets' clock words stay
# readable below.
set ::clock_tree_built 1
utl::redirectStringBegin
set failed [catch {source $source_sdc} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} {
  error "$source_sdc: $message"
}
if {[regexp -line {^.*(WARNING|ERROR) STA.*$} $log line]} {
  error "$source_sdc: $line"
}

# ----------------------------------------------------------------------------
# Clock words written out
# ----------------------------------------------------------------------------

set file [open $source_sdc]
set text [read $file]
close $file

# Each budget variable becomes its clock and reference pin, with the mean
# arrival it stands for as a comment.
set replacements {}
foreach {line variable clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text] {
  set words [set ::$variable]
  if {[llength $words] != 4} {
    error "$clock has no reference pin ($words): its tree is not propagated"
  }
  set pin [lindex $words 3]
  set pin_name [sta::get_full_name $pin]
  lassign [::clock_arrival::measure $clock] name pins means
  set figures {}
  foreach corner $corners {
    set mean    [expr {[dict get $means $corner] * 1e12}]
    set arrival [expr {[dict get $pins $pin $corner] * 1e12}]
    lappend figures [format "#   %-3s mean %7.1f ps, reference pin %7.1f ps" $corner $mean $arrival]
  }
  set comment "# $clock at the register nearest its mean clock arrival at every corner\n"
  append comment "# (extracted parasitics, propagated tree):\n[join $figures \n]"
  lappend replacements $line $comment "{*}\$$variable" "-clock $clock -reference_pin \[get_pins {$pin_name}\]"
  puts "$clock: reference pin $pin_name"
}
set text [string map $replacements $text]

# The sign-off helper is read above and left out of the copy.
regsub -all -line {^source .*\n} $text {} text

foreach word {at_mean_arrival "\{*\}" "\nsource " clock_tree_built} {
  if {[string first $word $text] >= 0} {
    error "hand-off SDC still holds '[string trim $word]'"
  }
}

# ----------------------------------------------------------------------------
# Hand-off copy
# ----------------------------------------------------------------------------

set tail [file tail $source_sdc]
set rule [string repeat = 76]
regexp -line {^# \S+ : (.*)$} $text -> description
regsub {^# =+\n# [^\n]*\n# =+\n} $text {} text

set out [open $views/$level.$mode.sdc w]
puts $out "# $rule"
puts $out "# $tail : $description, as routed"
puts $out "# $rule"
puts $out "# Written by flow/handoff_sdc.tcl from $source_sdc"
puts $out "# and the routed database of revision $::env(VIEWS_REVISION). Do not edit."
puts -nonewline $out $text
puts $out ""
puts $out "# [string repeat - 76]"
puts $out "# Clock tree"
puts $out "# [string repeat - 76]"
puts $out ""
puts $out "# The netlist carries its built tree, so every clock is propagated."
puts $out "set_propagated_clock \[all_clocks\]"
close $out
puts "wrote $views/$level.$mode.sdc"
