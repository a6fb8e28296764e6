# ============================================================================
# views.tcl : slice abstract for the top, LEF or one corner's Liberty
# ============================================================================

source flow/settings.tcl

set view  $::env(VIEW)
set views $build/views
file mkdir $views

read_stage placed

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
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
read_constraints $views/$level.views.sdc

source $platform/setRC.tcl
estimate_parasitics -placement

# The model holds the slice's own latency only.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$view -cell_name $level $views/${level}_$view.lib
