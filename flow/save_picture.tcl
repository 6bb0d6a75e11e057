# Layout picture

# Read the layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# Show cells, macros and signal wires on M2 to M7
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false

# Save the whole die
# save_image needs an explicit area when no window is open, and draws no
# cell that is less than a pixel high.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set resolution [expr {[lindex $area 2] / $::env(PICTURE_WIDTH)}]
save_image -area $area -resolution $resolution $::env(PICTURE)
