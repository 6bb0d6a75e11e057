# Timing ECO of the routed top

# Load the slow corner and the routed layout
foreach liberty $::env(CORNER_LIBS) {
  read_liberty $liberty
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Read the constraints and the extracted parasitics
set ::clock_tree_built 1
source $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
puts [format "eco: before, worst setup slack %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
report_checks -path_delay max -fields {cap slew fanout} -digits 1 > $::env(REPORTS)/before.rpt

# Note each cell's master and place
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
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

# Size the late paths
# Only sizing, threshold swaps and pin swaps are allowed, so that no cell is
# added or removed and the clock tree stays as routed.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence {size vt_swap swap} -skip_last_gasp -verbose

# List the changed cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells changed"
foreach inst $changed {
  set name [$inst getName]
  set old [expr {[dict exists $masters $name] ? [dict get $masters $name] : "new"}]
  puts "eco:   $name $old -> [[$inst getMaster] getName]"
}

# Legalize the changed cells alone
# Every other placed cell is locked, so that only the changed cells and no
# neighbours move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Unroute the nets of changed and moved cells
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$inst ni $changed && [dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

# Route the changes
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt

# Fill and connect the supplies
filler_placement $fillers
global_connect
check_placement

# Time the new layout on the old parasitics
puts [format "eco: after, worst setup slack %.1f ps on the parasitics read before" [worst_slack -max]]
report_checks -path_delay max -fields {cap slew fanout} -digits 1 > $::env(REPORTS)/after.rpt

# Save the layout for the final report
write_db $::env(OUTPUT)
puts "eco: wrote $::env(OUTPUT)"
