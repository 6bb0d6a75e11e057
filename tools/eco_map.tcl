# gatesyn mapping of an ECO's added logic onto the spare kinds

set_thread_count 1
foreach liberty $::env(MAP_LIBERTY) {
  read_liberty $liberty
}

# Only the spare kinds may be used
set barred {}
foreach cell [get_lib_cells *] {
  set name [get_property $cell name]
  if {$name ni $::env(MAP_CELLS)} {
    lappend barred $name
  }
}
set_dont_use $barred

read_rtl -top eco_logic $::env(MAP_SOURCE)
synthesize -goal area
report_cell_usage > $::env(MAP_REPORTS)/map_cells.txt
write_netlist $::env(MAP_NETLIST)
