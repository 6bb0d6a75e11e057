# Deliberate test bug: a top cell moved into the west channel

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Find the channel between the two western partitions
set south [[$block findInst u_interp0] getBBox]
set north [[$block findInst u_interp1] getBBox]
set x [expr {([$south xMin] + [$south xMax]) / 2}]
set y [expr {([$south yMax] + [$north yMin]) / 2}]

# Move one placed standard cell into it
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [$inst isPlaced]} {
    $inst setLocation $x $y
    puts "fault: moved [$inst getName] to ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
    break
  }
}
write_db $::env(BROKEN)
