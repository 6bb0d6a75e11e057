# Top pins

# Collect port names by interface
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set groups {axi {} east {} scan {} core_corner {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    axi_* - fabric_clk - fabric_rst_n { dict lappend groups axi $name }
    cmd_* - pred_* { dict lappend groups east $name }
    scan_* { dict lappend groups scan $name }
    core_clk - core_rst_n { dict lappend groups core_corner $name }
    default { utl::error FLW 931 "port $name has no edge" }
  }
}

# Measure die and centre strip
# The partitions are placed after the pins, so the strip is worked out from
# the partition's size in the same way as the macro placement does.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set partition_width $::env(PARTITION_WIDTH)
set strip_left [expr {$partition_width + 2.0}]
set strip_right [expr {$die_width - $partition_width - 2.0}]

# AXI on the north edge, over the centre strip
set_io_pin_constraint -pin_names [dict get $groups axi] -region [format "top:%.3f-%.3f" $strip_left $strip_right]

# Commands and prediction on the east edge, at mid height
# They reach the dispatcher and merge through the channel between the two
# east partitions.
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [dict get $groups east] -region [format "right:%.3f-%.3f" [expr {$middle - 20}] [expr {$middle + 20}]]

# Scan on the south edge, over the centre strip
set_io_pin_constraint -pin_names [dict get $groups scan] -region [format "bottom:%.3f-%.3f" $strip_left $strip_right]

# Core clock and reset at the southwest corner
set_io_pin_constraint -pin_names [dict get $groups core_corner] -region "bottom:1.0-4.0"

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
