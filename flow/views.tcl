# ============================================================================
# views.tcl : slice abstract for the top, LEF or one corner's Liberty
# ============================================================================

source flow/settings.tcl

set view  $::env(VIEW)
set stage $::env(STAGE)
switch $stage {
  placed  { set views $build/views_placed }
  default { set views $build/views }
}
file mkdir $views

read_stage $stage

if {$view eq "lef"} {
  write_outline_lef $views/$level.lef
  exit
}

# One corner a session: with several loaded, every view would get the slow
# clock-to-output and hide hold at the top.
read_libraries $view

# The port driver would enter every arc of the model, so the views are
# written from the functional constraints without it.
set file [open $sdc_func]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set file [open $views/$level.views.sdc w]
puts -nonewline $file $text
close $file
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
read_constraints $views/$level.views.sdc

# The placed abstract estimates its wires and has ideal clocks, and the
# routed one reads the extracted parasitics.
switch $stage {
  placed {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }
  default {
    set_propagated_clock [all_clocks]
    read_spef $build/final.spef
    report_parasitic_annotation
  }
}

# The model holds the slice's own latency only.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$view -cell_name $level $views/${level}_$view.lib
