# Early clock tap of the port pocket

# Check the pocket registers' clock
# Their outputs also count from the clock pin, so they are clocked as early
# as the skew limit allows, POCKET_SKEW_ROOM ps before the latest register.
# A repeated branch from the tree net that comes nearest that arrival, chosen
# by trial among the nets whose estimate is closest, drives them.
set root [lsort -unique [lmap pin $::pocket_clock_pins {lindex $pin 1}]]
if {[llength $root] != 1 || [$block findBTerm $root] eq "NULL"} {
  utl::error FLW 955 "pocket registers are not clocked straight from one clock port: $root"
}
set pocket_registers [lmap pin $::pocket_clock_pins {$block findInst [lindex $pin 0]}]

# Measure the latest register arrival
set root_clock {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] eq $root} {
      set root_clock $clock
    }
  }
}
set latest 0.0
foreach pin [all_registers -clock $root_clock -clock_pins] {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
set target [expr {$latest - $::env(POCKET_SKEW_ROOM)}]

# Find the pocket registers' centre
set sum_x 0
set sum_y 0
foreach inst $pocket_registers {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $pocket_registers]}]
set centre_y [expr {$sum_y / [llength $pocket_registers]}]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.270 * $dbu)}]
set tap_x [expr {$centre_x - ($centre_x % $site_width)}]
set tap_y [expr {$centre_y - ($centre_y % $row_height)}]

# Rank the tree's nets by their estimated arrival in the pocket
# The branch to the pocket gets a repeater every 60 um or so, each counted
# at about 40 ps with its wire.
set step 60.0
set candidates {}
set pending [list [$block findNet $root]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set driver [$iterm getInst]
    set output [[$driver findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lappend pending $output
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $tap_x) + abs($y - $tap_y)) / double($dbu)}]
    set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    set estimate [expr {$arrival + 40.0 * (2 + int($distance / $step))}]
    lappend candidates [list [expr {abs($estimate - $target)}] [$output getName] $arrival $distance]
  }
}
set candidates [lrange [lsort -real -index 0 $candidates] 0 7]

# Build a repeated branch from a tree net to the pocket
# Repeaters stand along the path that runs upright to the pocket's height,
# then across to it. The last one drives leaf buffers beside the registers.
proc pocket_branch {source registers tap_x tap_y step} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set site_width [expr {round(0.054 * $dbu)}]
  set row_height [expr {round(0.270 * $dbu)}]
  set master [[ord::get_db] findMaster $::env(POCKET_CLOCK_BUFFER)]
  set driver [[[$block findNet $source] getFirstOutput] getInst]
  lassign [$driver getLocation] x0 y0
  set rise [expr {abs($tap_y - $y0)}]
  set length [expr {$rise + abs($tap_x - $x0)}]
  set count [expr {1 + int($length / double($dbu) / $step)}]
  set upstream [$block findNet $source]
  set buffers {}
  set nets {}
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($tap_y > $y0 ? $along : -$along)}]
    } else {
      set y $tap_y
      set x [expr {$x0 + ($tap_x > $x0 ? 1 : -1) * ($along - $rise)}]
    }
    set buffer [odb::dbInst_create $block $master pocket_clock_buffer_$index]
    set net [odb::dbNet_create $block pocket_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x) - (round($x) % $site_width)}] [expr {round($y) - (round($y) % $row_height)}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    lappend nets $net
    set upstream $net
  }

  # Split the registers by height among leaf buffers of about 24 each
  set leaf_master [[ord::get_db] findMaster $::env(POCKET_LEAF_BUFFER)]
  set sorted [lsort -integer -index 0 [lmap inst $registers {list [lindex [$inst getLocation] 1] $inst}]]
  set groups [expr {int(ceil([llength $sorted] / 24.0))}]
  set size [expr {int(ceil([llength $sorted] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [[lindex $member 1] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set buffer [odb::dbInst_create $block $leaf_master pocket_clock_leaf_$group]
    set net [odb::dbNet_create $block pocket_clock_leaf_net_$group]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x - ($x % $site_width)}] [expr {$y - ($y % $row_height)}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    lappend nets $net
    foreach member $members {
      [[lindex $member 1] findITerm CLK] connect $net
    }
  }
  return [list $buffers $nets]
}

proc pocket_arrival {registers} {
  estimate_parasitics -placement
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# Try the best few and keep the nearest to the target
set best {}
foreach candidate $candidates {
  set source [lindex $candidate 1]
  lassign [pocket_branch $source $pocket_registers $tap_x $tap_y $step] buffers nets
  set arrival [pocket_arrival $pocket_registers]
  puts [format "clock tree: pocket branch from %s (%.1f ps, %.1f um away), %d buffers, arrival %.1f ps, target %.1f ps" \
    $source [lindex $candidate 2] [lindex $candidate 3] [llength $buffers] $arrival $target]
  if {$best eq {} || abs($arrival - $target) < [lindex $best 0]} {
    set best [list [expr {abs($arrival - $target)}] $source $step]
  }
  foreach inst $pocket_registers {
    [$inst findITerm CLK] disconnect
  }
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# Tune the chosen branch by its repeater spacing
# The candidates' arrivals lie 10 to 25 ps apart, so the best source is also
# tried with the other spacings of POCKET_CLOCK_STEPS.
if {[info exists ::env(POCKET_CLOCK_STEPS)]} {
  set source [lindex $best 1]
  foreach spacing $::env(POCKET_CLOCK_STEPS) {
    if {$spacing == [lindex $best 2]} {
      continue
    }
    lassign [pocket_branch $source $pocket_registers $tap_x $tap_y $spacing] buffers nets
    set arrival [pocket_arrival $pocket_registers]
    puts [format "clock tree: pocket branch from %s with a repeater every %s um, %d buffers, arrival %.1f ps" \
      $source $spacing [llength $buffers] $arrival]
    if {abs($arrival - $target) < [lindex $best 0]} {
      set best [list [expr {abs($arrival - $target)}] $source $spacing]
    }
    foreach inst $pocket_registers {
      [$inst findITerm CLK] disconnect
    }
    foreach buffer $buffers {
      odb::dbInst_destroy $buffer
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
}
pocket_branch [lindex $best 1] $pocket_registers $tap_x $tap_y [lindex $best 2]
puts [format "clock tree: pocket branch from %s, arrival %.1f ps" [lindex $best 1] [pocket_arrival $pocket_registers]]
detailed_placement
estimate_parasitics -placement
