# Spare cell picture

# Read the layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Read the spare map
set stream [open $::env(SPARE_MAP)]
set header [split [string trim [gets $stream]] ,]
set groups [dict create]
set spares [dict create]
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set row [dict create]
  foreach field $header value [split [string trim $line] ,] {
    dict set row $field $value
  }
  dict set spares [dict get $row instance] $row
  dict lappend groups [dict get $row group] [dict get $row instance]
}
close $stream
puts "picture: [dict size $spares] spares in [dict size $groups] groups"

# Read the used spares
set used {}
if {$::env(SPARES_USED) ne ""} {
  set stream [open $::env(SPARES_USED)]
  foreach line [split [read $stream] \n] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} {
      continue
    }
    if {![dict exists $spares $name]} {
      puts "picture: FAIL $name is not in the spare map"
      exit 1
    }
    lappend used $name
  }
  close $stream
}
puts "picture: [llength $used] spares used"

# Show cells and dimmed signal wires
# The wires are dimmer than in the layout picture, so that the markers stand
# out in the channels.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Labels" visible true
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
  gui::set_display_controls "Layers/$layer" color "#7070700c"
}

# Size the picture
# The sizes follow the layout picture, with a strip below the die for the
# legend. Label sizes are in pixels of the picture.
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set resolution [expr {$width / $::env(PICTURE_WIDTH)}]
set text_size [expr {int($::env(PICTURE_WIDTH) / 70)}]
set em [expr {$text_size * $resolution}]
set legend_height [expr {3 * $em}]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu) - $legend_height}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Name the partitions
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mc_interp"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  add_label -position [list $x $y] -color gray -size [expr {2 * $text_size}] [$inst getName]
}

# Mark each spare group
# A group's cells span a few microns, so each group gets one marker at its
# centre, numbered as in the spare map. The cells themselves are highlighted
# too (group 2 cyan, group 4 red).
dict for {group members} $groups {
  set x 0.0
  set y 0.0
  foreach name $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "picture: FAIL $name is not placed in the layout"
      exit 1
    }
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    gui::highlight_inst $name [expr {$name in $used ? 4 : 2}]
  }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]
  add_label -position [list $x $y] -anchor center -color cyan -size [expr {2 * $text_size}] "\u25cb"
  add_label -position [list [expr {$x + 1.2 * $em}] [expr {$y + 0.8 * $em}]] -anchor "left center" -color cyan \
    -size $text_size [scan $group %d]
}

# Mark and name the used spares
# A used spare is named by its kind and number, the part of its name after
# the group, and the names of one group are stacked below its marker. Near
# the east edge the names go to the west of the marker.
set stacked [dict create]
set name_size [expr {int(0.8 * $text_size)}]
foreach name $used {
  set box [[$block findInst $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set group [dict get $spares $name group]
  set short [regsub {^spare_[0-9]+_} $name ""]
  dict incr stacked $group
  set y_name [expr {$y - 0.2 * $em - ([dict get $stacked $group] - 1) * 0.9 * $em}]
  set x_name [expr {$x + 1.2 * $em}]
  set anchor "left center"
  if {$x_name + 0.6 * 0.8 * $em * [string length $short] > [lindex $area 2]} {
    set x_name [expr {$x - 1.2 * $em}]
    set anchor "right center"
  }
  add_label -position [list $x $y] -anchor center -color red -size $text_size "\u25cf"
  add_label -position [list $x_name $y_name] -anchor $anchor -color red -size $name_size $short
}

# Draw the legend
set x [expr {[lindex $area 0] + $em}]
set y [expr {[lindex $area 1] + $legend_height / 2}]
foreach {color symbol text} [list cyan "\u25cb" "spare group ([dict size $spares] cells in [dict size $groups] groups)" \
    red "\u25cf" "used spare ([llength $used] cells, named by kind and number)"] {
  add_label -position [list $x $y] -anchor "left center" -color $color -size $text_size $symbol
  add_label -position [list [expr {$x + 1.6 * $em}] $y] -anchor "left center" -color white -size $text_size $text
  set x [expr {$x + (0.7 * [string length $text] + 3) * $em}]
}

save_image -area $area -resolution $resolution $::env(PICTURE)
puts "picture: $::env(PICTURE)"
