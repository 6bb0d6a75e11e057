# L1 bank placement

# Find the banks
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 4} {
  utl::error FLW 901 "expected four L1 banks, found [llength $banks]"
}

# Measure core and banks in microns
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set master [[lindex $banks 0] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]

# Leave a logic column west of the banks
# The west bank of each pair faces its pins west, so this column holds their
# drivers. It is wide enough for tap cells on every row.
set west_column 15.12
set pair_left [expr {$core_left + $west_column}]

# Set the pairs apart vertically
# The gap between the pairs is either a channel of 12 um at most, kept free
# of cells, or a logic region of at least 15 um for the rotator. A gap in
# between is closed to 12 um and the rest moved to the core edges.
set free [expr {($core_top - $core_bottom) - 2 * $bank_height}]
if {$free <= 12.0 || $free >= 15.0} {
  set edge_gap 0.0
} else {
  set edge_gap [expr {($free - 12.0) / 2}]
}
set south_y [expr {$core_bottom + $edge_gap}]
set north_y [expr {$core_top - $edge_gap - $bank_height}]

# Place two back-to-back pairs
# In each pair the west bank faces west (R0 north, MX south) and the east
# bank faces east (MY north, R180 south), so their pins face logic.
set east_x [expr {$pair_left + $bank_width}]
set places [list \
  [list [lindex $banks 0] $pair_left $north_y R0] \
  [list [lindex $banks 1] $east_x $north_y MY] \
  [list [lindex $banks 2] $pair_left $south_y MX] \
  [list [lindex $banks 3] $east_x $south_y R180]]
foreach place $places {
  lassign $place inst x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts "L1 bank [$inst getName] at $x $y $orientation"
}

# Keep cells out of a narrow channel and the strips beside it
source $::env(PROJECT_ROOT)/flow/keep_out.tcl
if {$free > 0.0 && $free <= 12.0 + 1e-6} {
  keep_out $pair_left [expr {$south_y + $bank_height}] [expr {$east_x + $bank_width}] $north_y
  puts [format "channel between the bank pairs: %.2f um, no cells" $free]
}
if {$edge_gap > 0.0} {
  keep_out $pair_left $core_bottom [expr {$east_x + $bank_width}] $south_y
  keep_out $pair_left [expr {$north_y + $bank_height}] [expr {$east_x + $bank_width}] $core_top
}
