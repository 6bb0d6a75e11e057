# Port registers into the east pocket

# Find the pocket and the cells behind its output ports
# The prediction and command-ready outputs must leave within the budget that
# counts from the clock pin, which a register in the centre strip misses by
# its wire through the channel. Their registers and gates go beside the pins.
source $::env(PROJECT_ROOT)/flow/port_cells.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [port_pocket $::env(POCKET_WIDTH)] pocket_left pocket_bottom pocket_right pocket_top
lassign [port_cells $::env(POCKET_PORTS)] registers gates ports
puts [format "pocket: %.2f %.2f %.2f %.2f um, %d registers, %d other cells" \
  $pocket_left $pocket_bottom $pocket_right $pocket_top [llength $registers] [llength $gates]]
set masters {}
foreach name $gates {
  dict incr masters [[[$block findInst $name] getMaster] getName]
}
puts "pocket: other cells $masters"

# Swap the registers for strong LVT flops
# Their clock to output counts against the pin's budget.
foreach name $registers {
  set inst [$block findInst $name]
  if {![regexp {^(SDFH|DFFHQN)x[1-4]_ASAP7_75t_[LR]$} [[$inst getMaster] getName] -> type]} {
    utl::error FLW 956 "pocket register $name is a [[$inst getMaster] getName]"
  }
  $inst swapMaster [[ord::get_db] findMaster ${type}x2_ASAP7_75t_L]
}

# Find the rows inside the pocket
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  if {$y1 >= $pocket_bottom && $y1 < $pocket_top && [$box xMax] / double($dbu) > $pocket_left + 1.0} {
    lappend rows [list $y1 [expr {max($x1, $pocket_left)}]]
  }
}
if {[llength $rows] == 0} {
  utl::error FLW 952 "no rows in the port pocket"
}
set rows [lsort -real -index 0 $rows]

# Spread the cells over the pocket's rows from the east edge inward
# Cells fill the rows in the order of their ports' heights, an equal share a
# row. They stay fixed through the first placement, so the scan chains are
# stitched through the pocket once, and through global placement, which then
# buffers and places the rest around them. The detailed placer later only
# removes overlaps.
set placed {}
foreach name [concat $registers $gates] {
  set pin [lindex [[$block findBTerm [dict get $ports $name]] getBPins] 0]
  lappend placed [list [[$pin getBBox] yMin] [$block findInst $name]]
}
set placed [lsort -integer -index 0 $placed]
set share [expr {int(ceil([llength $placed] / double([llength $rows])))}]
set index 0
foreach item $placed {
  set inst [lindex $item 1]
  lassign [lindex $rows [expr {$index / $share}]] row_y row_left
  if {$index % $share == 0} {
    set cell_x [expr {$pocket_right - 0.5}]
  }
  set cell_x [expr {$cell_x - [[$inst getMaster] getWidth] / double($dbu) - 0.108}]
  if {$cell_x < $row_left} {
    utl::error FLW 953 "the port pocket's rows are full"
  }
  $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($row_y * $dbu)}]
  $inst setPlacementStatus FIRM
  incr index
}
puts "pocket: [llength $registers] registers and [llength $gates] other cells moved"
foreach name $registers {
  puts "pocket: register $name"
}
