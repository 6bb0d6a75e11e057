# Clock tree completion

# Follow a clock net down to the nets that clock registers
# Each leaf comes with the count of inverters above it.
proc leaf_clock_nets {net} {
  set leaves {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] current inversions
    set pending [lrange $pending 1 end]
    set clocks_registers 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set name [[[$iterm getInst] getMaster] getName]
      if {[string match {BUF*} $name] || [string match {INV*} $name] || [string match {CKINV*} $name]} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inversions + [string match {*INV*} $name]}]]
        }
      } elseif {[string match {SDF*} $name] || [string match {DFF*} $name]} {
        set clocks_registers 1
      }
    }
    if {$clocks_registers} {
      lappend leaves [list $current $inversions]
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Hang each memory clock pin on the register tree
# A buffer beside the pin is driven from the net above the nearest register
# leaf, so the memory is clocked with the registers. Hung on the leaf itself,
# its long wire made the memory about 120 ps late and cost 2,500 hold buffers.
# The builder sized the net's driver without that wire: at the top a BUFx4
# with ten loads then made two L2 banks, a tag array and every register
# behind it the latest of the level, so MEMORY_PARENT_BUFFER sizes it up.
# Leaves behind an odd number of inverters, or driven by an inverter, would
# clock the memory on the other edge and are passed by.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
set count 0
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set box [[$inst findITerm $pin_name] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach item [leaf_clock_nets [$block findNet $net_name]] {
    lassign $item leaf inversions
    set driver [net_driver $leaf]
    if {$inversions % 2 || $driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 941 "no register leaf under $net_name for $inst_name/$pin_name"
  }
  set parent [[[$best getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "memory_clock_buffer_$count"]
  set net [odb::dbNet_create $block "memory_clock_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  [$inst findITerm $pin_name] connect $net
  set upstream [net_driver $parent]
  if {[info exists ::env(MEMORY_PARENT_BUFFER)] && $upstream ne "NULL"
      && [string match {BUF*} [[[$upstream getInst] getMaster] getName]]
      && [[[$upstream getInst] getMaster] getName] ne $::env(MEMORY_PARENT_BUFFER)} {
    puts "clock tree: [[$upstream getInst] getName] [[[$upstream getInst] getMaster] getName] to $::env(MEMORY_PARENT_BUFFER) for the memory's wire"
    [$upstream getInst] swapMaster [[ord::get_db] findMaster $::env(MEMORY_PARENT_BUFFER)]
  }
  $buffer setLocation [expr {$pin_x - ($pin_x % round(0.054 * $dbu))}] [expr {$pin_y - ($pin_y % round(0.270 * $dbu))}]
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s/%s behind %s from %s, %.1f um from that leaf" $inst_name $pin_name \
    [$buffer getName] [$parent getName] [expr {$best_distance / double($dbu)}]]
  incr count
}
global_connect

# Add the spare cells
# They come only now, so that the tree is built for the logic alone, and
# their flops join the leaves that it made.
if {[info exists ::env(SPARE_GROUP)]} {
  source $::env(PROJECT_ROOT)/flow/spare_cells.tcl
}
detailed_placement

# Count port budgets from the built tree
# The SDC's port delays follow the mean clock arrival at the registers, which
# only exists now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give the port pocket's registers an early tap
if {[llength $::pocket_clock_pins] > 0} {
  source $::env(PROJECT_ROOT)/flow/pocket_clock.tcl
}
report_clock_skew
report_clock_latency -include_internal_latency

# Stitch the level's chains again by clock leaf
if {[info exists ::env(SCAN_RESTITCH)] && $::env(SCAN_RESTITCH)} {
  source $::env(PROJECT_ROOT)/flow/scan_restitch.tcl
  estimate_parasitics -placement
}

# Repair setup and hold against the tree
repair_timing_helper

# Put back input port buffers that repair removed
# Sign-off wants a buffer between every switching port and its logic, and
# repair may take out a port buffer that it finds slow.
set rebuffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $cells] == 0 || ([llength $cells] == 1 && [string match {BUF*} [lindex $cells 0]])} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name port_rebuffer
    incr rebuffered
  }
}
puts "port buffers: $rebuffered put back on inputs"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
