# Timing ECO of the routed top

# Load the corner and the routed layout
# A round sets the clock tree or repairs setup at the slow corner, or repairs
# hold at the fast one, each in a session of its own, so that only one corner
# is loaded.
foreach liberty $::env(CORNER_LIBS) {
  read_liberty $liberty
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Keep the flow's cell choice
foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells $pattern]
}
set check $::env(ECO_CHECK)
set round_name [file rootname [file tail $::env(OUTPUT)]]
if {$check ni {clock setup hold}} {
  utl::error FLW 931 "ECO_CHECK must be clock, setup or hold, not $check"
}

# Read the constraints and extract the layout's parasitics
# The flow's layout constraints hold every mode's paths (scan_en free) and
# the prediction port's budget from the clock pin, so the round sees what
# the flat timing check sees. The parasitics are extracted here, with the
# flow's rules, from the database itself, so that a second round reads the
# wires that the first one routed.
set ::clock_tree_built 1
source $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] extract_timing.tcl]
extract_for_timing $::env(RC_RULES) $::env(REPORTS)/${round_name}_before.spef
set_propagated_clock [all_clocks]

set margin $::env(ECO_MARGIN)
set limit [expr {$check eq "hold" ? "-min" : "-max"}]

# Leave the east outputs to the clock round
# The east outputs sit within a few ps of their clock-pin budgets by the
# clock round's aim, and with them in view the setup repair mended nothing
# and took itself back, so the setup round leaves their setup out. The
# clock round and the hold rounds keep their budgets.
if {$check eq "setup"} {
  set_false_path -setup -to [get_ports $east_outputs]
}

# Give the ports a hold margin of their own
# Inputs count from the reference register that sign-off reads, early for
# hold. The prediction port and cmd_ready count from the mean clock arrival
# over the top's registers, the specification's reference, which lies later
# than sign-off's reading of their budget (pending list), and their budget
# from the reference register is lifted, since the router's timer reads
# that register late, with common-path credit, on these paths. Moving the
# minimum delays by the difference from the round's margin leaves that
# margin on every path between registers.
if {$check eq "hold"} {
  set extra [expr {$::env(ECO_PORT_HOLD_MARGIN) - $margin}]
  set east_extra [expr {$::env(ECO_EAST_HOLD_MARGIN) - $margin}]
  set_input_delay {*}$core_outside -min [expr {-$extra}] -add_delay [get_ports $core_inputs]
  set_input_delay {*}$fabric_outside -min [expr {-$extra}] -add_delay [get_ports $fabric_inputs]
  set mean [mean_clock_arrival core_clk]
  set_output_delay -clock core_clk -min [expr {-$mean - $east_extra}] -add_delay [get_ports $east_outputs]
  set_output_delay {*}$core_outside -min 1000 -add_delay [get_ports $east_outputs]
}

# Keep the east outputs where the clock-pin budgets are far off
# At the fast corner a hold round swapped the east output buffers for
# smaller ones, which took pred_valid 26 ps past its budget at the slow
# corner. There the drivers of the east outputs are kept, and each group's
# clock-pin budget is tightened until its latest output sits at the setup
# margin, so that no east output can end later than the latest one. Their
# hold is mended in the slow round, with a margin that covers the fast
# corner.
if {$check eq "hold" && $::env(ECO_EAST_GUARD)} {
  set drivers {}
  foreach port [get_ports $east_outputs] {
    foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
      lappend drivers [get_cells -of_objects $pin]
    }
  }
  set keep $::env(ECO_SETUP_KEEP)
  foreach {ports delay} [list {pred_valid pred_data[*] pred_last pred_resp} $pred_pin_delay cmd_ready $ready_pin_delay] {
    set least ""
    foreach port [get_ports $ports] {
      set slack [get_property [lindex [find_timing_paths -to $port -path_delay max] 0] slack]
      if {$least eq "" || $slack < $least} {
        set least $slack
      }
    }
    set_output_delay -clock core_clk -max [expr {$delay + $least - $keep}] -add_delay [get_ports $ports]
    puts [format "eco: %s bounded from the clock pin at %.1f ps of output delay, %.1f ps slack before" [lindex $ports 0] [expr {$delay + $least - $keep}] $least]
  }
}
if {$check eq "hold"} {
  puts [format "eco: inputs held to %s ps, the east outputs to %s ps from the mean arrival of %.1f ps" $::env(ECO_PORT_HOLD_MARGIN) $::env(ECO_EAST_HOLD_MARGIN) $mean]
  report_checks -path_delay min -to [get_ports $east_outputs] -digits 1 > $::env(REPORTS)/${round_name}_east_before.rpt
  report_checks -path_delay min -from [get_ports [concat $core_inputs $fabric_inputs]] -digits 1 > $::env(REPORTS)/${round_name}_inputs_before.rpt
}

# The clock round always runs, and keeps the layout only where it changes
# no cell.
proc worst {limit} {
  if {$::check eq "clock"} {
    return -1.0
  }
  if {$::check eq "setup" && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    return -1.0
  }
  return [worst_slack $limit]
}
if {$check eq "clock"} {
  source [file join [file dirname [info script]] eco_clock.tcl]
}
set before [worst $limit]
if {$check eq "clock"} {
  lassign [lateness $aim] latest excess late
  puts [format "eco: clock before, latest %.1f ps, %d late, %.1f ps beyond the aim in all" $latest [llength $late] $excess]
} else {
  puts [format "eco: %s before, worst slack %.1f ps, TNS %.1f ps" $check [worst_slack $limit] [total_negative_slack $limit]]
}
report_checks -path_delay [string range $limit 1 end] -group_path_count 20 -fields {cap slew fanout} -digits 1 \
  > $::env(REPORTS)/${round_name}_before.rpt

# Keep the layout where nothing misses the margin
if {$before >= $margin} {
  puts "eco: $check meets its margin of $margin ps, the layout is kept"
  if {[info exists drivers]} {
    unset_dont_touch $drivers
  }
  write_db $::env(OUTPUT)
  puts "eco: wrote $::env(OUTPUT)"
  exit
}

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

# Slow the early east outputs by their last two cells
# Hold repair leaves the east outputs short. Where the clock-pin budgets
# bind, each short one takes, in turn,
# an RVT output buffer, an RVT inverter ahead of it and then smaller RVT
# output buffers, and keeps a step only while the output's setup slack,
# clock-pin budget included, stays at the round's setup margin.
proc slack_at {port side} {
  return [get_property [lindex [find_timing_paths -to $port -path_delay $side] 0] slack]
}
proc slower_steps {port} {
  set steps {}
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]]
  set driver_cell [get_property $driver ref_name]
  set input_net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
  set inverter [get_cells -of_objects [get_pins -of_objects $input_net -filter "direction == output"]]
  lappend steps $driver [string map {_75t_L _75t_R} $driver_cell]
  set inverter_cell [get_property $inverter ref_name]
  if {[string match INV* $inverter_cell]} {
    lappend steps $inverter [string map {_75t_L _75t_R} $inverter_cell]
  }
  foreach size {BUFx4f BUFx3 BUFx2} {
    lappend steps $driver ${size}_ASAP7_75t_R
  }
  return $steps
}
if {$check eq "hold" && !$::env(ECO_EAST_GUARD)} {
  set slowed 0
  foreach port [get_ports $east_outputs] {
    foreach {cell master} [slower_steps $port] {
      if {[slack_at $port min] >= 0} {
        break
      }
      set before_master [get_property $cell ref_name]
      if {$before_master eq $master} {
        continue
      }
      replace_cell $cell $master
      if {[slack_at $port max] < $::env(ECO_SETUP_KEEP)} {
        replace_cell $cell $before_master
        break
      }
      incr slowed
    }
  }
  puts "eco: $slowed cells on the east outputs slowed for hold"
  report_checks -path_delay min -to [get_ports $east_outputs] -digits 1 > $::env(REPORTS)/${round_name}_east_slowed.rpt
}
if {[info exists drivers]} {
  set_dont_touch $drivers
}

# Repair
# The setup round first mends slew and load limits on signal nets, which a
# detour of global routing can break (a register's net of four pins ran
# 242 um round a crowded area), then may only size, swap thresholds and swap
# pins, so that the clock tree stays as routed. Hold adds delay buffers on
# the short paths and may not take setup below its margin.
if {$check eq "clock"} {
  eco_clock_repair
} elseif {$check eq "setup"} {
  puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations"
  repair_design -verbose
  repair_timing -setup -setup_margin $margin -sequence {size vt_swap swap} -skip_last_gasp -verbose
} else {
  repair_timing -hold -hold_margin $margin -setup_margin $::env(ECO_SETUP_KEEP) -verbose
}

# Lengthen the scan inputs that hold repair leaves short
# Where the chain passes from the early port pocket's leaf to a later one,
# hold repair stopped short on a flop's scan input (pred_data[17] to an
# output FIFO slot's SI, 5.3 ps short at the fast corner) and gained nothing
# in 30 passes. A scan input is read only in shift, at 100 MHz, so buffers
# right at the pin cost no functional path. Each pin takes up to four.
if {$check eq "hold"} {
  set lengthened 0
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max [expr {$margin - 0.05}]] {
    set pin [get_property $path endpoint]
    if {![string match */SI [get_full_name $pin]]} {
      continue
    }
    for {set step 0} {$step < 4} {incr step} {
      if {[get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack] >= $margin} {
        break
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name scan_hold -net_name scan_hold
      incr lengthened
    }
    puts [format "eco: scan input %s at %.1f ps" [get_full_name $pin] [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]]
  }
  puts "eco: $lengthened buffers ahead of scan inputs"
}

# List the changed and the new cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells changed or added"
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
detailed_route -output_drc $::env(REPORTS)/${round_name}_drc.rpt

# Fill and connect the supplies
filler_placement $fillers
global_connect
check_placement

# Time the new layout on its own wires
extract_for_timing $::env(RC_RULES) $::env(REPORTS)/${round_name}_after.spef
set after [worst $limit]
if {$check eq "clock"} {
  lassign [lateness $aim] latest excess late
  puts [format "eco: clock after, latest %.1f ps, %d late, %.1f ps beyond the aim on the new extraction" $latest [llength $late] $excess]
} else {
  puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations after"
  puts [format "eco: %s after, worst slack %.1f ps, TNS %.1f ps on the new extraction" $check $after [total_negative_slack $limit]]
}
report_checks -path_delay [string range $limit 1 end] -group_path_count 20 -fields {cap slew fanout} -digits 1 \
  > $::env(REPORTS)/${round_name}_after.rpt

# Save the layout for the next round or the final report
if {[info exists drivers]} {
  unset_dont_touch $drivers
}
write_db $::env(OUTPUT)
puts "eco: wrote $::env(OUTPUT)"
