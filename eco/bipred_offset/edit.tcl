# Bi-prediction offset ECO on the routed top

# Load the slow corner and the routed layout
foreach liberty $::env(CORNER_LIBS) {
  read_liberty $liberty
}
read_db $::env(DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells $pattern]
}

# Read the constraints and extract the routed wires
set ::clock_tree_built 1
source $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
set_propagated_clock [all_clocks]
set reports $::env(REPORTS)
puts [format "eco: before, worst setup %.1f ps, worst hold %.1f ps at the slow corner" \
  [worst_slack -max] [worst_slack -min]]

# Note every start cell and its place
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}

# Open an incremental route without fill
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] && [$master getName] ni $fillers} {
    lappend fillers [$master getName]
  }
}
remove_fillers
global_route -start_incremental

# Edit commands of the generated patch
# Each names its objects, and a name that the database lacks stops the run.
set touched [dict create]
set added {}
set added_registers {}
set removed {}
set clock_peer [dict create]

proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 941 "eco: no instance $name in the routed top"
  }
  return $inst
}

proc eco_old_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 942 "eco: no net $name in the routed top"
  }
  return $net
}

proc eco_new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc eco_peer_net {name pin} {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 943 "eco: $name/$pin is not connected"
  }
  set ::last_peer $name
  return $net
}

proc eco_add_cell {name master origin} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 944 "eco: no master $master"
  }
  lappend ::added [odb::dbInst_create $::block $cell $name]
}

# Add a register as its scan twin, which every top flop is
proc eco_add_register {name master} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([LR])$} $master -> size flavour]} {
    utl::error FLW 945 "eco: register $name of $master has no scan twin"
  }
  set stored [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $::block [$::db findMaster SDFHx${size}_ASAP7_75t_$flavour] $stored]
  lappend ::added $inst
  lappend ::added_registers $inst
}

proc eco_connect {name pin net} {
  set term [[find_inst $name] findITerm $pin]
  if {$term eq "NULL"} {
    utl::error FLW 946 "eco: $name has no pin $pin"
  }
  $term connect $net
  touch $net
  if {$pin eq "CLK" && [info exists ::last_peer]} {
    dict set ::clock_peer [[find_inst $name] getName] $::last_peer
    unset ::last_peer
  }
}

proc eco_rewire {name pin net} {
  set term [[find_inst $name] findITerm $pin]
  touch [$term getNet]
  $term disconnect
  $term connect $net
  touch $net
}

proc eco_remove {name} {
  set inst [find_inst $name]
  foreach term [$inst getITerms] {
    touch [$term getNet]
  }
  lappend ::removed $name
  odb::dbInst_destroy $inst
}

source $::env(EDIT)
puts "eco: [llength $added] cells added ([llength $added_registers] registers), [llength $removed] removed"

# Drop the nets that the removed cells leave empty
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco: $emptied emptied nets removed"

# Link each added register into the scan chain after its clock peer
# Chains are stitched by clock leaf, so the register takes its peer's place
# in the chain and the peer's successor follows it.
proc chain_successor {net} {
  set seen [dict create]
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach current $front {
      foreach term [$current getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SI"} {
          return $term
        }
      }
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return $bterm
        }
      }
      foreach term [$current getITerms] {
        set master [[$term getInst] getMaster]
        if {[$term isInputSignal] && [regexp {^(BUF|HB|INV)} [$master getName]]} {
          foreach output [[$term getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [[$output getNet] getName]]} {
              dict set seen [[$output getNet] getName] 1
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return NULL
}

foreach inst $added_registers {
  set name [$inst getName]
  set peer [find_inst [dict get $clock_peer $name]]
  [$inst findITerm SE] connect [[$peer findITerm SE] getNet]
  set successor [chain_successor [[$peer findITerm QN] getNet]]
  if {$successor eq "NULL"} {
    utl::error FLW 947 "eco: no scan successor of [$peer getName]"
  }
  set shift_net [$successor getNet]
  touch $shift_net
  $successor disconnect
  [$inst findITerm SI] connect $shift_net
  set output [[$inst findITerm QN] getNet]
  $successor connect $output
  touch $output
  puts "eco: $name clocked and scanned after [$peer getName]"
}

# Place each added cell at the centre of the placed cells it connects to
# A cell that connects only to added cells waits for them to be placed.
proc place_at_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "scan_en"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst getPlacementStatus] ni {NONE UNPLACED}} {
        lassign [$other getAvgXY] found x y
        if {$found} {
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    return 0
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
  return 1
}

set waiting $added
while {[llength $waiting]} {
  set still {}
  foreach inst $waiting {
    if {![place_at_centre $inst]} {
      lappend still $inst
    }
  }
  if {[llength $still] == [llength $waiting]} {
    utl::error FLW 948 "eco: [llength $still] added cells connect to no placed cell"
  }
  set waiting $still
}
global_connect

# Legalize the added cells alone
# Every start cell is locked, so that no cell of the routed layout moves.
proc legalize_added {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_places [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_added

# Repair the new cones at the slow corner
# Start cells keep their size, so that none grows over its neighbours, and
# the repair sizes and buffers the added cells alone.
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    set_dont_touch $inst
  }
}
estimate_parasitics -placement
set added_names {}
foreach inst $added {
  lappend added_names [$inst getName]
}
report_checks -path_delay max -through [get_pins -of_objects [get_cells $added_names]] -group_path_count 10 \
  -fields {cap slew fanout} -digits 1 > $reports/edit_placed.rpt
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_MARGIN) -verbose
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    unset_dont_touch $inst
  }
}
legalize_added

# Unroute every net whose pins changed or moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] eq [$inst getLocation]} {
    continue
  }
  foreach term [$inst getITerms] {
    touch [$term getNet]
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"

# Route the changes
global_route -end_incremental
detailed_route -output_drc $reports/edit_drc.rpt

# Fill and connect the supplies
filler_placement $fillers
global_connect
check_placement

# Time the new layout on its own wires
extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
puts [format "eco: after, worst setup %.1f ps, worst hold %.1f ps at the slow corner" \
  [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -through [get_pins -of_objects [get_cells $added_names]] -group_path_count 20 \
  -fields {cap slew fanout} -digits 1 > $reports/edit_after.rpt

# Check that no start cell moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    puts "eco: moved $name"
    incr moved
  }
}
if {$moved} {
  utl::error FLW 949 "eco: $moved start cells moved"
}

write_db $::env(OUTPUT)
puts "eco: wrote $::env(OUTPUT)"
