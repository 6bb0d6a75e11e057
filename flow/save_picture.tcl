# Layout picture

# Read the layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# Show cells, macros and pins, no wires
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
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
