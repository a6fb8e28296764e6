# ============================================================================
# handoff.tcl : hand-off abstract or one corner's timing model
# ============================================================================

source flow/settings.tcl

set build $::env(VIEWS_BUILD)/$level
set views $::env(VIEWS_DIR)
set view  $::env(VIEW)
if {$level eq "tme_top"} {
  set slice_views $::env(VIEWS_SLICE)
}

read_db $build/final.odb

if {$view eq "lef"} {
  write_outline_lef $views/$level.lef
  exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

# One corner a session: with several loaded, every model would get the slow
# clock-to-output and hide hold at the next level.
read_libraries $view

# The port driver would enter every arc of the model, so the model is
# written from the hand-off constraints without it.
set file [open $views/$level.func.sdc]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set model_sdc $::env(VIEWS_SCRATCH)/$level.model_$view.sdc
set file [open $model_sdc w]
puts -nonewline $file $text
close $file
read_constraints $model_sdc

read_spef $views/${level}_$view.spef
report_parasitic_annotation

# The model holds the level's own latency only.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$view -cell_name $level $views/${level}_$view.lib
