# ============================================================================
# picture.tcl : small layout picture of a placed or routed database
# ============================================================================
#
# openroad -gui -exit with DB, OUT and WIDTH (pixels) in the environment, and
# ROUTED=1 for the wires of a routed database above the cells. HEATMAP=1
# draws the global route's congestion over the macros instead of the cells
# and writes its figures beside the picture (OUT with .csv in place of .png).

proc flag {name} {
  return [expr {[info exists ::env($name)] && $::env($name) eq "1"}]
}

read_db $::env(DB)
set die [[ord::get_db_block] getDieArea]
set width  [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

gui::set_display_controls "Layers/*" visible [flag ROUTED]
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# The heat map is filled from the database's route guides when it is first
# written out.
if {[flag HEATMAP]} {
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::dump_heatmap Routing [file rootname $::env(OUT)].csv
}
save_image -area [list 0 0 $width $height] -resolution [expr {$width / $::env(WIDTH)}] $::env(OUT)
