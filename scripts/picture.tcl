# ============================================================================
# picture.tcl : small layout picture of a placed or routed database
# ============================================================================
#
# openroad -gui -exit with DB, OUT and WIDTH (pixels) in the environment, and
# ROUTED=1 for the wires of a routed database above the cells.

read_db $::env(DB)
set die [[ord::get_db_block] getDieArea]
set width  [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

gui::set_display_controls "Layers/*" visible [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"}]
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area [list 0 0 $width $height] -resolution [expr {$width / $::env(WIDTH)}] $::env(OUT)
