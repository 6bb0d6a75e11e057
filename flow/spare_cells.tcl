# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set reach [expr {$::env(SPARE_REACH) * $dbu}]

# Pick a master for each kind
# Each kind takes the RVT size that the level's logic already uses most, of
# either Vt, or the smallest allowed size where it uses none. Clock tree
# cells are not counted. The scan flop is the one that the scan swap puts
# in, which the dont-use list keeps only from synthesis and repair.
set families {
  inverter {^INVx[0-9]+_}
  nand2 {^NAND2x[0-9p]+_}
  nor2 {^NOR2x[0-9p]+_}
  aoi {^AOI[0-9]+x[0-9p]+_}
  oai {^OAI[0-9]+x[0-9p]+_}
  buffer {^BUFx[0-9]+f?_}
  flop {^SDFHx[0-9]+_}
}
set used {}
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    continue
  }
  dict incr used [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
}
set allowed {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {![string match *_ASAP7_75t_R $name]} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name] && ![string match SDFH* $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      dict set allowed [regsub {_ASAP7_75t_R$} $name ""] [$master getWidth]
    }
  }
}
set kinds {}
dict for {kind pattern} $families {
  set best ""
  set best_count -1
  set best_width 0
  foreach base [lsort [dict keys $allowed]] {
    if {![regexp $pattern ${base}_]} {
      continue
    }
    set count [expr {[dict exists $used $base] ? [dict get $used $base] : 0}]
    set width [dict get $allowed $base]
    if {$count > $best_count || ($count == $best_count && $width < $best_width)} {
      set best $base
      set best_count $count
      set best_width $width
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "no allowed RVT master for spare kind $kind"
  }
  dict set kinds $kind [$db findMaster ${best}_ASAP7_75t_R]
  puts "spares: $kind is ${best}_ASAP7_75t_R ($best_count in use)"
}
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_R]
set tie_low [$db findMaster TIELOx1_ASAP7_75t_R]

# Collect rows and keep-outs
# A keep-out is a placement blockage or a macro grown by its halo. The
# halo comes as SPARE_HALO, since the flow drops the macro placer's own
# setting after the floorplan.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
set row_info {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_info [$box yMin] [list [lindex [$row getOrigin] 0] [$row getSpacing] [$row getOrient]]
}
lassign $::env(SPARE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set keep_outs {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}

# Mark what every row already holds
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
foreach area $keep_outs {
  lassign $area x1 y1 x2 y2
  foreach bottom [dict keys $rows] {
    if {$bottom < $y2 && $bottom + $row_height > $y1} {
      dict lappend taken $bottom [list $x1 $x2]
    }
  }
}

# Find the free spans of every row
set free {}
dict for {bottom pieces} $rows {
  set blocked [expr {[dict exists $taken $bottom] ? [lsort -integer -index 0 [dict get $taken $bottom]] : {}}]
  set spans {}
  foreach piece $pieces {
    lassign $piece left right
    set start $left
    foreach interval $blocked {
      lassign $interval x1 x2
      if {$x2 <= $start || $x1 >= $right} {
        continue
      }
      if {$x1 > $start} {
        lappend spans [list $start $x1]
      }
      set start [expr {max($start, $x2)}]
    }
    if {$start < $right} {
      lappend spans [list $start $right]
    }
  }
  dict set free $bottom $spans
}
set row_bottoms [lsort -integer [dict keys $free]]
set layout [dict create row_bottoms $row_bottoms row_info $row_info row_height $row_height]

# Find the free site nearest a point for a cell of a given width
# The result is the cell's lower-left corner on the site grid, or nothing
# within limit.
proc nearest_spot {layout free x y width limit} {
  dict with layout {}
  set best {}
  set best_distance $limit
  foreach bottom $row_bottoms {
    set dy [expr {abs($bottom + $row_height / 2 - $y)}]
    if {$dy >= $best_distance} {
      continue
    }
    lassign [dict get $row_info $bottom] origin site
    foreach span [dict get $free $bottom] {
      lassign $span left right
      set low [expr {$origin + int(ceil(($left - $origin) / double($site))) * $site}]
      set high [expr {$origin + int(floor(($right - $width - $origin) / double($site))) * $site}]
      if {$high < $low} {
        continue
      }
      set wanted [expr {$origin + round(($x - $width / 2.0 - $origin) / double($site)) * $site}]
      set left_x [expr {min(max($wanted, $low), $high)}]
      set distance [expr {$dy + abs($left_x + $width / 2.0 - $x)}]
      if {$distance < $best_distance} {
        set best [list $left_x $bottom]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Take a cell's sites out of its row's free spans
proc take_spot {free left bottom width} {
  set spans {}
  foreach span [dict get $free $bottom] {
    lassign $span x1 x2
    if {$left >= $x2 || $left + $width <= $x1} {
      lappend spans $span
      continue
    }
    if {$left > $x1} {
      lappend spans [list $x1 $left]
    }
    if {$left + $width < $x2} {
      lappend spans [list [expr {$left + $width}] $x2]
    }
  }
  dict set free $bottom $spans
  return $free
}

# Lay out the grid over the core
# The grid takes the fewest columns and rows whose cells reach no further
# than SPARE_REACH from their centres (half the pitch in x plus half in y).
set core [$block getCoreArea]
set width [$core dx]
set height [$core dy]
set best_count 0
for {set columns 1} {$columns <= 64} {incr columns} {
  set rest [expr {$reach - $width / (2.0 * $columns)}]
  if {$rest <= 0} {
    continue
  }
  set grid_rows [expr {int(ceil($height / (2.0 * $rest)))}]
  if {$best_count == 0 || $columns * $grid_rows < $best_count} {
    set best_count [expr {$columns * $grid_rows}]
    set grid_columns $columns
    set grid_height $grid_rows
  }
}
set pitch_x [expr {$width / double($grid_columns)}]
set pitch_y [expr {$height / double($grid_height)}]
puts [format "spares: grid %d x %d, pitch %.2f x %.2f um, reach %.1f um" \
  $grid_columns $grid_height [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $::env(SPARE_REACH)]

# Put a group at each grid point that has free sites nearby
# A group centres on the free site for its flop nearest the point. A point
# under a macro or in a keep-out with no free site within a quarter of the
# smaller pitch gets no group of its own, and the cells around it are
# covered by the fill below.
set flop_width [[dict get $kinds flop] getWidth]
set centres {}
for {set row 0} {$row < $grid_height} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    set y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
    set spot [nearest_spot $layout $free $x $y $flop_width [expr {min($pitch_x, $pitch_y) / 4.0}]]
    if {$spot ne {}} {
      lappend centres [list [expr {[lindex $spot 0] + $flop_width / 2}] [expr {[lindex $spot 1] + $row_height / 2}]]
    }
  }
}
set grid_groups [llength $centres]

# Fill in groups where cells are out of reach
# Each round takes the cell farthest from every group and puts a group at
# the free site nearest it.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc farthest_cell {cells centres} {
  set worst -1
  set worst_cell {}
  foreach cell $cells {
    lassign $cell x y
    set nearest inf
    foreach centre $centres {
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $cell
    }
  }
  return [list $worst $worst_cell]
}
set fill_groups 0
while {1} {
  lassign [farthest_cell $cells $centres] worst cell
  if {$worst <= $reach} {
    break
  }
  set spot [nearest_spot $layout $free {*}$cell $flop_width $reach]
  if {$spot eq {} || $fill_groups >= 100} {
    utl::error FLW 942 [format "no free place for a spare group within %.1f um of a cell at %.1f %.1f um" \
      $::env(SPARE_REACH) [expr {[lindex $cell 0] / $dbu}] [expr {[lindex $cell 1] / $dbu}]]
  }
  lappend centres [list [expr {[lindex $spot 0] + $flop_width / 2}] [expr {[lindex $spot 1] + $row_height / 2}]]
  incr fill_groups
}
puts [format "spares: %d groups on the grid, %d filled in, farthest cell %.1f um from a group" \
  $grid_groups $fill_groups [expr {$worst / $dbu}]]

# Add the groups
# Gates and tie cells are dont_touch, and the flop is left free like every
# other register.
set number 0
set added 0
set area 0
set spread 0
set flops {}
foreach centre $centres {
  lassign $centre centre_x centre_y
  set group [format %02d $number]
  incr number

  # Tie cells
  # NAND2 and AOI inputs are tied high and the rest low, so a fix finds a
  # constant of either polarity in every group.
  set high_net [odb::dbNet_create $block spare_${group}_high]
  set low_net [odb::dbNet_create $block spare_${group}_low]
  set members {}
  foreach {kind master net} [list tiehi $tie_high $high_net tielo $tie_low $low_net] {
    set inst [odb::dbInst_create $block $master spare_${group}_$kind]
    [$inst findITerm [expr {$kind eq "tiehi" ? "H" : "L"}]] connect $net
    lappend members $inst
  }

  # Gates and flops
  # Every input but the flop's clock goes to a tie net, so the flop's D, SI
  # and SE are low and it stays off the scan chains.
  dict for {kind count} $::env(SPARE_GROUP) {
    set master [dict get $kinds $kind]
    set net [expr {$kind in {nand2 aoi} ? $high_net : $low_net}]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && !($kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK")} {
          $iterm connect $net
        }
      }
      if {$kind eq "flop"} {
        lappend flops $inst
        set members [linsert $members 0 $inst]
      } else {
        lappend members $inst
      }
    }
  }

  # Place the group in the free sites nearest its centre
  # The flop goes first, on the site that the centre was taken from.
  foreach inst $members {
    set master [$inst getMaster]
    set spot [nearest_spot $layout $free $centre_x $centre_y [$master getWidth] $reach]
    if {$spot eq {}} {
      utl::error FLW 943 "no free site for [$inst getName] within $::env(SPARE_REACH) um of its group"
    }
    lassign $spot left bottom
    set free [take_spot $free $left $bottom [$master getWidth]]
    $inst setOrient [lindex [dict get $row_info $bottom] 2]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    if {[lsearch -exact $flops $inst] < 0} {
      $inst setDoNotTouch 1
    }
    set distance [expr {abs($left + [$master getWidth] / 2.0 - $centre_x) + abs($bottom + $row_height / 2.0 - $centre_y)}]
    set spread [expr {max($spread, $distance)}]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    incr added
  }
  $high_net setDoNotTouch 1
  $low_net setDoNotTouch 1
}
puts [format "spares: %d cells in %d groups, %.2f um2, each within %.1f um of its group's centre" \
  $added $number [expr {$area / $dbu / $dbu}] [expr {$spread / $dbu}]]

# Clock each spare flop from the nearest free leaf
# A free leaf is a net of the built tree, ahead of every clock gate, that
# clocks registers, is driven by a buffer and lies behind an even number of
# inverters. The flop joins the leaf whose nearest register is closest, so
# the tree keeps the shape that it was built with for the logic alone. The
# leaf search is the clock tree step's own (leaf_clock_nets, net_driver).
set sinks {}
foreach item [leaf_clock_nets [[$block findBTerm $::env(SPARE_CLOCK)] getNet]] {
  lassign $item leaf inversions
  set driver [net_driver $leaf]
  if {$inversions % 2 || $driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && ([string match {SDF*} $name] || [string match {DFF*} $name])} {
      set box [$inst getBBox]
      lappend sinks [list $leaf [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
if {[llength $sinks] == 0} {
  utl::error FLW 944 "no free leaf of $::env(SPARE_CLOCK) clocks a register"
}

# Give a far flop a branch of its own
# Where the leaf's nearest register lies beyond SPARE_CLOCK_SPAN, a wire
# from the leaf itself took the flop's clock slew to 59.6 ps at the typical
# corner, against the limit of 60. A SPARE_CLOCK_BUFFER beside the leaf's
# buffer, fed from the same net, drives the flop instead, so it is clocked
# about as late as the leaf's registers and the leaf carries no long wire.
set span [expr {$::env(SPARE_CLOCK_SPAN) * $dbu}]
set branch_master [$db findMaster $::env(SPARE_CLOCK_BUFFER)]
set branches 0
foreach flop $flops {
  set box [$flop getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance inf
  foreach sink $sinks {
    lassign $sink leaf sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best_distance <= $span} {
    [$flop findITerm CLK] connect $best
    puts [format "spares: %s on leaf %s, %.1f um from its nearest register" [$flop getName] [$best getName] \
      [expr {$best_distance / $dbu}]]
    continue
  }
  set leaf_buffer [[net_driver $best] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  lassign [$leaf_buffer getLocation] buffer_x buffer_y
  set spot [nearest_spot $layout $free $buffer_x $buffer_y [$branch_master getWidth] $reach]
  if {$spot eq {}} {
    utl::error FLW 945 "no free site for the clock buffer of [$flop getName] near [$leaf_buffer getName]"
  }
  lassign $spot left bottom
  set free [take_spot $free $left $bottom [$branch_master getWidth]]
  set buffer [odb::dbInst_create $block $branch_master spare_clock_buffer_$branches]
  set net [odb::dbNet_create $block spare_clock_$branches]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$flop findITerm CLK] connect $net
  $buffer setOrient [lindex [dict get $row_info $bottom] 2]
  $buffer setLocation $left $bottom
  $buffer setPlacementStatus PLACED
  incr branches
  puts [format "spares: %s behind %s from %s, beside %s, %.1f um from the leaf's nearest register" [$flop getName] \
    [$buffer getName] [$feed getName] [$leaf_buffer getName] [expr {$best_distance / $dbu}]]
}
puts [format "spares: %d flops on free leaves of %s, %d of them behind a buffer of their own" \
  [llength $flops] $::env(SPARE_CLOCK) $branches]

# Connect the new cells to the supplies
global_connect
