# Port pocket release

# Free the pocket's cells for legalization
# The detailed placer moves only cells that are not fixed.
source $::env(PROJECT_ROOT)/flow/port_cells.tcl
set block [ord::get_db_block]
set released 0
foreach name [concat {*}[lrange [port_cells $::env(POCKET_PORTS)] 0 1]] {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "pocket: $released cells released for legalization"
