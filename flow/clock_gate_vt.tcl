# Clock gate threshold voltage

# Give every clock gate the master that CLOCK_GATE_CELL names
# The RTL instantiates the kit's LVT clock gate. The gates leave the leakage
# recovery stage as they come to it, since a swap there would move the clock
# arrivals of every register behind a gate after the tree was balanced. Set
# before placement, the gate's own Vt is what every later step times and
# what the tree builder balances. The LVT and RVT gates share one footprint.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
if {$gate_master eq "NULL"} {
  utl::error FLW 981 "no clock gate master $::env(CLOCK_GATE_CELL)"
}
set gates 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match {ICG*} $name]} {
    continue
  }
  incr gates
  if {$name ne $::env(CLOCK_GATE_CELL)} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
if {$gates == 0} {
  utl::error FLW 982 "no clock gate in the design"
}
puts "clock gates: $swapped of $gates set to $::env(CLOCK_GATE_CELL)"
