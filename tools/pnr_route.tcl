# laypnr route completion

# Mend the markers left on the routed design
# finish_route mends what it can and returns the count that remains. Where
# markers remain, the nets that they name lose their wires and are routed
# again around the rest, up to three times.
proc marker_nets {report} {
  set nets {}
  if {![file readable $report]} {
    return $nets
  }
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS} && $name ni $nets} {
        lappend nets $name
      }
    }
  }
  close $stream
  return $nets
}
set report $::env(REPORTS_DIR)/5_route_markers.rpt
set left [finish_route]
puts "route: finish_route leaves $left markers"
for {set round 1} {$left > 0 && $round <= 3} {incr round} {
  detailed_route -check_only -output_drc $report
  set block [ord::get_db_block]
  set names [marker_nets $report]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route: round $round routes [llength $names] nets again: [join $names { }]"
  detailed_route -droute_end_iter 64 -verbose 1 -skip_antennas -output_drc $report
  set left [finish_route]
  puts "route: round $round leaves $left markers"
}
