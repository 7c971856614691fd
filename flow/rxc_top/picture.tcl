read_db $::env(PICTURE_ODB)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
# a routed layout shows its signal wires, without instance names
if {[info exists ::env(PICTURE_ROUTING)]} {
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
} else {
  gui::set_display_controls "Misc/Instances/Names" visible true
}
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# a headless session has no window size yet, so name the area
set box [[ord::get_db_block] getDieArea]
set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution [expr {[lindex $area 2] / 1600.0}] $::env(PICTURE_PNG)
