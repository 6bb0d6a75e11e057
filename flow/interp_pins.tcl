# Partition pins on the port edge

# Collect port names by interface
set block [ord::get_db_block]
set groups {l2req {} l2rsp {} control {} blk {} ipred {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    l2req_* { dict lappend groups l2req $name }
    l2rsp_* { dict lappend groups l2rsp $name }
    blk_* { dict lappend groups blk $name }
    ipred_* { dict lappend groups ipred $name }
    default { dict lappend groups control $name }
  }
}

# Split the east edge by interface
# L2 traffic takes the north half, block commands and predictions the south
# half, and the clock, reset and scan pins the middle, where the top's clock
# H-tree ends.
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bottom [expr {[$die yMin] / double($dbu) + 1.0}]
set top [expr {[$die yMax] / double($dbu) - 1.0}]
set middle [expr {($bottom + $top) / 2}]
set control_half [expr {max(1.5, 0.2 * [llength [dict get $groups control]])}]

proc edge_region {low high} {
  return [format "right:%.3f-%.3f" $low $high]
}

proc split_span {low high first second} {
  set share [expr {double($first) / ($first + $second)}]
  return [expr {$low + $share * ($high - $low)}]
}

# Put the L2 ports in the north half
set north_low [expr {$middle + $control_half}]
set split [split_span $north_low $top [llength [dict get $groups l2req]] [llength [dict get $groups l2rsp]]]
set_io_pin_constraint -pin_names [dict get $groups l2req] -region [edge_region $north_low $split]
set_io_pin_constraint -pin_names [dict get $groups l2rsp] -region [edge_region $split $top]

# Put clock, reset and scan in the middle
set_io_pin_constraint -pin_names [dict get $groups control] -region [edge_region [expr {$middle - $control_half}] $north_low]

# Put block and prediction ports in the south half
set south_high [expr {$middle - $control_half}]
set split [split_span $bottom $south_high [llength [dict get $groups ipred]] [llength [dict get $groups blk]]]
set_io_pin_constraint -pin_names [dict get $groups ipred] -region [edge_region $bottom $split]
set_io_pin_constraint -pin_names [dict get $groups blk] -region [edge_region $split $south_high]

# Place the pins on M4 and M6
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks
