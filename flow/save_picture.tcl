# Layout picture

# Read the layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# Show cells, macros and signal wires on M2 to M7
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Labels" visible true

# Dim the wires
# Grey at low opacity keeps the channels visible without hiding the macros.
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
  gui::set_display_controls "Layers/$layer" color "#70707018"
}

# Size the picture
# save_image needs an explicit area when no window is open, and draws no
# cell that is less than a pixel high. A strip below the die holds the legend.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set resolution [expr {$width / $::env(PICTURE_WIDTH)}]
set text_size [expr {int($::env(PICTURE_WIDTH) / 70)}]
set em [expr {$text_size * $resolution}]
set legend_height [expr {3 * $em}]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu) - $legend_height}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Fill the macros by kind
# The GUI fixes the colour of each highlight group (1 yellow, 2 cyan,
# 3 magenta, 4 red, 5 dark green). Label sizes are in pixels of the picture.
set kinds {
  mc_interp          {5 dark_green "mc_interp partition"}
  fakeram_256x128    {1 yellow "L2 data bank"}
  fakeregfile_128x64 {2 cyan "L2 tag array"}
  fakeram7_128x64    {3 magenta "coefficient table"}
  fakeregfile_64x64  {4 red "fill FIFO"}
  fakeram_256x64     {1 yellow "L1 bank"}
}
set masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $kinds $master]} {
    continue
  }
  gui::highlight_inst [$inst getName] [lindex [dict get $kinds $master] 0]
  lappend masters $master

  # Name the partitions and number the banks
  # DEF names keep the backslash before the brackets of the bank index.
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$master eq "mc_interp"} {
    add_label -position [list $x $y] -color white -size [expr {2 * $text_size}] [$inst getName]
  } elseif {[regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    add_label -position [list $x $y] -color black -size [expr {2 * $text_size}] $bank
  }
}
puts "picture: [llength $masters] instances highlighted"

# Draw the legend
# Text is taken as 0.7 of its size wide per character to space the entries.
set x [expr {[lindex $area 0] + $em}]
set y [expr {[lindex $area 1] + $legend_height / 2}]
dict for {master kind} $kinds {
  if {$master ni $masters} {
    continue
  }
  lassign $kind group color text
  add_label -position [list $x $y] -anchor "left center" -color $color -size $text_size "\u25a0"
  add_label -position [list [expr {$x + 1.6 * $em}] $y] -anchor "left center" -color white -size $text_size $text
  set x [expr {$x + (0.7 * [string length $text] + 3) * $em}]
}

save_image -area $area -resolution $resolution $::env(PICTURE)
puts "picture: $::env(PICTURE)"
