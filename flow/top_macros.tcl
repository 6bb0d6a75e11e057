# Top partition and macro placement

# Measure the core
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find instances by master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc size_of {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "placed %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# Place partitions at the corners
# Port edges face the centre strip, so the east ones are mirrored. The
# stacked pairs stand 11.88 um apart (44 rows), just inside the widest
# channel allowed, and whatever height is left goes to strips along the core
# edge that hold no cells.
set partitions [instances_of mc_interp]
if {[llength $partitions] != 4} {
  utl::error FLW 921 "expected four partitions, found [llength $partitions]"
}
lassign [size_of [lindex $partitions 0]] partition_width partition_height
set stack_gap [expr {min(11.88, $core_top - $core_bottom - 2 * $partition_height)}]
if {$stack_gap < 0} {
  utl::error FLW 922 "two partitions do not fit the core height"
}
set inset [expr {($core_top - $core_bottom - 2 * $partition_height - $stack_gap) / 2}]
set south_y [expr {$core_bottom + $inset}]
set north_y [expr {$core_top - $inset - $partition_height}]
set west_x $core_left
set east_x [expr {$core_right - $partition_width}]
place [lindex $partitions 0] $west_x $south_y R0
place [lindex $partitions 1] $west_x $north_y R0
place [lindex $partitions 2] $east_x $north_y MY
place [lindex $partitions 3] $east_x $south_y MY

# Keep cells out of the edge strips and the west channel between the stacks
# The east channel keeps its rows. It carries the command and prediction
# ports from the east pins to the centre strip, and holds their repeaters and
# the output registers at its east end.
source $::env(PROJECT_ROOT)/flow/keep_out.tcl
foreach {x1 x2} [list $west_x [expr {$west_x + $partition_width}] $east_x $core_right] {
  keep_out $x1 $core_bottom $x2 $south_y
  keep_out $x1 [expr {$north_y + $partition_height}] $x2 $core_top
}
keep_out $west_x [expr {$south_y + $partition_height}] [expr {$west_x + $partition_width}] $north_y

# Place L2 banks in two rows of four
# Each row reads west to east: a bank facing east, a shared logic region, a
# bank facing west back to back with one facing east, a shared logic region,
# and a bank facing west. The logic regions hold the banks' drivers and hold
# buffers. The north row mirrors the south one.
set strip_left [expr {$west_x + $partition_width}]
set strip_right $east_x
set banks [instances_of fakeram_256x128]
if {[llength $banks] != 8} {
  utl::error FLW 923 "expected eight L2 banks, found [llength $banks]"
}
lassign [size_of [lindex $banks 0]] bank_width bank_height
set pin_region 16.2
if {($strip_right - $strip_left - 4 * $bank_width - 2 * $pin_region) / 2 < 15.12} {
  set pin_region 15.12
}
set row_width [expr {4 * $bank_width + 2 * $pin_region}]
if {($strip_right - $strip_left - $row_width) / 2 < 15.12} {
  utl::error FLW 924 "the centre strip is too narrow for logic beside the bank rows"
}
set row_left [expr {($strip_left + $strip_right - $row_width) / 2}]
set columns [list \
  [list $row_left MY R180] \
  [list [expr {$row_left + $bank_width + $pin_region}] R0 MX] \
  [list [expr {$row_left + 2 * $bank_width + $pin_region}] MY R180] \
  [list [expr {$row_left + 3 * $bank_width + 2 * $pin_region}] R0 MX]]
set south_row_y $core_bottom
set north_row_y [expr {$core_top - $bank_height}]
for {set column 0} {$column < 4} {incr column} {
  lassign [lindex $columns $column] x south_orientation north_orientation
  place [lindex $banks $column] $x $south_row_y $south_orientation
  place [lindex $banks [expr {$column + 4}]] $x $north_row_y $north_orientation
}

# Place a pair of memories in the band between the bank rows
# Each gap to a bank row must be a logic region of 15 um or more, or a
# channel of 12 um at most, which is then kept free of cells. A pair sits
# centred, else 0.54 um above the south row, else under a 11.88 um channel.
# The register files' lowest M4 pins lie 48 nm above their edge, so abutting
# the bank row left their wires closer to the bank than M4 spacing allows.
set band_low [expr {$south_row_y + $bank_height}]
set band_high $north_row_y
proc band_place {low high height x1 x2} {
  set free [expr {$high - $low - $height}]
  if {$free >= 30.24} {
    return [expr {$low + $free / 2}]
  }
  if {$free >= 15.12 || $free <= 12.0} {
    set gap [expr {$free >= 0.54 ? 0.54 : 0.0}]
    keep_out $x1 $low $x2 [expr {$low + $gap}]
    if {$free > 0 && $free <= 12.0} {
      keep_out $x1 [expr {$low + $gap + $height}] $x2 $high
    }
    return [expr {$low + $gap}]
  }
  set y [expr {$high - 11.88 - $height}]
  keep_out $x1 [expr {$y + $height}] $x2 $high
  keep_out $x1 $low $x2 $y
  return $y
}

# Place tag arrays at the strip centre
set middle_x [expr {($strip_left + $strip_right) / 2}]
set tags [instances_of fakeregfile_128x64]
lassign [size_of [lindex $tags 0]] tag_width tag_height
# Their pins are 24 nm squares on the outer edges, and the router reaches
# them clean only with an M5 track 4 nm outside each pin column. Abutted at
# the strip centre, their pins left about 700 M4 markers. So the west array
# snaps to the M5 track grid and the east one stands 24 nm off it.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
set m5_origin [expr {$m5_origin / double($dbu)}]
set m5_step [expr {$m5_step / double($dbu)}]
set tag_left [expr {round(($middle_x - $tag_width - $m5_origin - 0.004) / $m5_step) * $m5_step + $m5_origin + 0.004}]
set tag_y [band_place $band_low $band_high $tag_height $tag_left [expr {$tag_left + 2 * $tag_width + 0.024}]]
place [lindex $tags 0] $tag_left $tag_y R0
place [lindex $tags 1] [expr {$tag_left + $tag_width + 0.024}] $tag_y MY

# Place fill FIFO halves west of the tags
set fifos [instances_of fakeregfile_64x64]
lassign [size_of [lindex $fifos 0]] fifo_width fifo_height
set fifo_x [expr {($strip_left + $middle_x - $tag_width) / 2}]
set fifo_y [band_place $band_low $band_high $fifo_height [expr {$fifo_x - $fifo_width}] [expr {$fifo_x + $fifo_width}]]
place [lindex $fifos 0] [expr {$fifo_x - $fifo_width}] $fifo_y R0
place [lindex $fifos 1] $fifo_x $fifo_y MY

# Place the coefficient table east of the tags
set coefficients [lindex [instances_of fakeram7_128x64] 0]
lassign [size_of $coefficients] coefficient_width coefficient_height
set coefficient_x [expr {($middle_x + $tag_width + $strip_right) / 2 - $coefficient_width / 2}]
set coefficient_y [band_place $band_low $band_high $coefficient_height $coefficient_x [expr {$coefficient_x + $coefficient_width}]]
place $coefficients $coefficient_x $coefficient_y MY
