# Leakage recovery by Vt swap

# Load the corner and the routed layout
# The setup round at the slow corner swaps LVT cells to RVT, and the hold
# round at the fast corner checks the swaps and takes back any that a hold
# path needs. Each round is a session with one corner.
foreach liberty $::env(CORNER_LIBS) {
  read_liberty $liberty
}
read_db $::env(DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set check $::env(LEAKAGE_CHECK)
if {$check ni {setup hold}} {
  utl::error FLW 971 "LEAKAGE_CHECK must be setup or hold, not $check"
}

# Read the constraints and extract the layout's parasitics
# A master swap moves no wire, so one extraction serves the whole round.
set ::clock_tree_built 1
source $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] extract_timing.tcl]
extract_for_timing $::env(RC_RULES) $::env(REPORTS)/leakage_$check.spef
set_propagated_clock [all_clocks]

# Swap one cell between its LVT and RVT master
proc swap_to {inst flavour} {
  set name [[$inst getMaster] getName]
  set target [regsub {_ASAP7_75t_[LR]$} $name "_ASAP7_75t_$flavour"]
  $inst swapMaster [$::db findMaster $target]
}

# Sum the leakage of instances from the power report, by instance name
# Each line of the report holds internal, switching, leakage and total
# power, then the instance's name.
proc leakage_of {insts} {
  set values [dict create]
  if {[llength $insts] == 0} {
    return $values
  }
  sta::redirect_string_begin
  report_power -instances [lmap inst $insts {sta::db_inst_to_sta $inst}] -digits 9
  set lines [sta::redirect_string_end]
  foreach line [split $lines "\n"] {
    if {[regexp {^\s*[-0-9.e+]+\s+[-0-9.e+]+\s+([-0-9.e+]+)\s+[-0-9.e+]+\s+(\S+)\s*$} $line -> value name]} {
      dict set values $name [expr {$value * 1e6}]
    }
  }
  if {[dict size $values] != [llength $insts]} {
    utl::error FLW 972 "the power report gave [dict size $values] of [llength $insts] instances"
  }
  return $values
}

proc total_leakage {insts} {
  set sum 0.0
  foreach value [dict values [leakage_of $insts]] {
    set sum [expr {$sum + $value}]
  }
  return $sum
}

# Read a timer figure, with no path as infinite
proc figure {object property} {
  set value [get_property $object $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return Inf
  }
  return $value
}

# Find the worst setup slack through each cell
proc slack_through {insts} {
  set slacks {}
  foreach inst $insts {
    set slack Inf
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
      set slack [expr {min($slack, [figure $pin slack_max])}]
    }
    lappend slacks $slack
  }
  return $slacks
}

# Measure the delay through each cell
# A register counts from its clock pin to its outputs, any other cell from
# its latest input to its latest output.
proc delay_through {insts} {
  set delays {}
  foreach inst $insts {
    set sequential [[$inst getMaster] isSequential]
    set input -Inf
    set output -Inf
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
      set arrival [expr {max([figure $pin arrival_max_rise], [figure $pin arrival_max_fall])}]
      if {$arrival == Inf} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        set output [expr {max($output, $arrival)}]
      } elseif {!$sequential || [get_property $pin lib_pin_name] eq "CLK"} {
        set input [expr {max($input, $arrival)}]
      }
    }
    lappend delays [expr {$input == -Inf || $output == -Inf ? 0.0 : $output - $input}]
  }
  return $delays
}

# Find the layout's instance of a timer pin
# The layout escapes the brackets of bus names that the timer prints plain.
proc inst_name_of {pin} {
  return [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
}

# List the cells on each timing path under a slack
proc failing_paths {delay slack_limit} {
  set paths {}
  foreach path [find_timing_paths -path_delay $delay -slack_max $slack_limit -group_path_count 2000 -endpoint_path_count 1] {
    set names {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        lappend names [inst_name_of $pin]
      }
    }
    lappend paths [lsort -unique $names]
  }
  return $paths
}

# List the cells on nets with slew or load violations
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set lines [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $lines "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]]] {
        set name [inst_name_of $pin]
        dict set drivers $name [$::block findInst $name]
      }
    }
  }
  return $drivers
}

set swaps_file $::env(LEAKAGE_SWAPS)
if {$check eq "setup"} {
  set floor $::env(LEAKAGE_SETUP_FLOOR)
  set keep $::env(LEAKAGE_KEEP)

  # Sort the standard cells and pick the candidates
  # Clock tree cells keep LVT and clock gates keep the master that the
  # floorplan step gave them, so that insertion delay and skew stay as built,
  # and so do the port registers that LEAKAGE_KEEP names, whose outputs are
  # timed from the clock pin, and the spare cells.
  set cells {}
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    lappend cells $inst
    if {![string match *_ASAP7_75t_L $name] || [string match ICG* $name] || [$inst isDoNotTouch]} {
      continue
    }
    if {[$db findMaster [regsub {_L$} $name _R]] eq "NULL"} {
      continue
    }
    set inst_name [$inst getName]
    if {[string match spare* $inst_name]} {
      continue
    }
    set kept 0
    foreach pattern $keep {
      if {[string match $pattern $inst_name]} {
        set kept 1
      }
    }
    set sequential [$master isSequential]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      if {!$sequential || [$term isOutputSignal]} {
        set kept 1
      }
    }
    if {!$kept} {
      lappend candidates $inst
    }
  }
  puts "leakage: [llength $cells] standard cells, [llength $candidates] LVT candidates"

  # Time the layout as it stands
  set setup_before [worst_slack -max]
  set tns_before [total_negative_slack -max]
  set leakage_before [total_leakage $cells]
  set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "leakage: before, %.3f uW of standard cell leakage, worst setup %.1f ps, TNS %.1f ps, %d slew and load violations" \
    $leakage_before $setup_before $tns_before $electrical_before]
  report_checks -path_delay max -group_path_count 20 -fields {cap slew fanout} -digits 1 > $::env(REPORTS)/leakage_setup_before.rpt

  # Measure each candidate as LVT and as RVT
  # Every candidate is swapped at once and back, so that each one's saving
  # and added delay are read in its own place, with its own load and slew.
  set leakage_lvt [leakage_of $candidates]
  set delay_lvt [delay_through $candidates]
  foreach inst $candidates {
    swap_to $inst R
  }
  set leakage_rvt [leakage_of $candidates]
  set delay_rvt [delay_through $candidates]
  foreach inst $candidates {
    swap_to $inst L
  }

  # Rank the candidates by leakage saved per ps of slack lost
  # The added delay counts at least 0.5 ps, so that a cell whose delay does
  # not grow ranks by its saving alone.
  set ranked {}
  foreach inst $candidates lvt $delay_lvt rvt $delay_rvt {
    set name [$inst getName]
    set saved [expr {[dict get $leakage_lvt $name] - [dict get $leakage_rvt $name]}]
    if {$saved <= 0.0} {
      continue
    }
    set added [expr {max($rvt - $lvt, 0.0)}]
    lappend ranked [list $name [expr {$saved / max($added, 0.5)}] $saved $added]
  }
  set ranked [lsort -real -decreasing -index 1 [lsort -index 0 $ranked]]
  puts "leakage: [llength $ranked] candidates save leakage as RVT"

  # Swap the candidates in ranked groups
  # A group takes each cell whose slack stays above the floor after its own
  # added delay, and is timed again. Several swapped cells can share a path,
  # so on every path under the floor the swapped cell of the lowest rank goes
  # back to LVT, and so does any that drives a new slew or load violation,
  # until no such path holds a swapped cell. A second pass offers every cell
  # still LVT once more, on the slacks that the first one left.
  set group_size $::env(LEAKAGE_GROUP)
  set rank [dict create]
  foreach entry $ranked {
    dict set rank [lindex $entry 0] [lindex $entry 1]
  }
  set swapped [dict create]
  set returned 0
  foreach pass {1 2} {
    set offered [lmap entry $ranked {expr {[dict exists $swapped [lindex $entry 0]] ? [continue] : $entry}}]
    for {set first 0} {$first < [llength $offered]} {incr first $group_size} {
      set group [lrange $offered $first [expr {$first + $group_size - 1}]]
      set insts [lmap entry $group {$block findInst [lindex $entry 0]}]
      foreach inst $insts entry $group slack [slack_through $insts] {
        if {$slack - [lindex $entry 3] >= $floor} {
          swap_to $inst R
          dict set swapped [$inst getName] $inst
        }
      }
      while {1} {
        set back [dict create]
        foreach path [failing_paths max $floor] {
          set lowest {}
          foreach name $path {
            if {[dict exists $swapped $name] && ($lowest eq "" || [dict get $rank $name] < [dict get $rank $lowest])} {
              set lowest $name
            }
          }
          if {$lowest ne ""} {
            dict set back $lowest 1
          }
        }
        if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > $electrical_before} {
          foreach name [dict keys [electrical_violators]] {
            if {[dict exists $swapped $name]} {
              dict set back $name 1
            }
          }
        }
        if {[dict size $back] == 0} {
          break
        }
        foreach name [dict keys $back] {
          swap_to [dict get $swapped $name] L
          dict unset swapped $name
          incr returned
        }
      }
    }
    puts "leakage: pass $pass leaves [dict size $swapped] cells swapped, $returned taken back so far"
  }
  set swapped [dict keys $swapped]

  # Time the swapped layout
  set setup_after [worst_slack -max]
  set leakage_after [total_leakage $cells]
  set electrical_after [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "leakage: [llength $swapped] cells swapped to RVT, $returned taken back for setup or slew"
  puts [format "leakage: after, %.3f uW of standard cell leakage (%.3f uW saved), worst setup %.1f ps, TNS %.1f ps, %d slew and load violations" \
    $leakage_after [expr {$leakage_before - $leakage_after}] $setup_after [total_negative_slack -max] $electrical_after]
  report_checks -path_delay max -group_path_count 20 -fields {cap slew fanout} -digits 1 > $::env(REPORTS)/leakage_setup_after.rpt
  if {$electrical_after > $electrical_before} {
    utl::error FLW 973 "the swaps left $electrical_after slew and load violations, $electrical_before before"
  }

  # Record the swaps for the hold round
  set channel [open $swaps_file w]
  foreach name [lsort $swapped] {
    puts $channel $name
  }
  close $channel
} else {
  set margin $::env(LEAKAGE_HOLD_MARGIN)

  # Time hold without the swaps, then with them
  set channel [open $swaps_file]
  set swapped [dict create]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name eq ""} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
      utl::error FLW 974 "swapped cell $name is not an RVT cell of the layout"
    }
    dict set swapped $name $inst
  }
  close $channel
  dict for {name inst} $swapped {
    swap_to $inst L
  }
  set hold_before [worst_slack -min]
  puts [format "leakage: hold before the swaps, worst slack %.1f ps, TNS %.1f ps" $hold_before [total_negative_slack -min]]
  dict for {name inst} $swapped {
    swap_to $inst R
  }
  set hold_swapped [worst_slack -min]

  # Take back swapped registers that end a hold path under the margin
  # A slower data cell only adds hold slack, but an RVT register can need a
  # longer hold time than its LVT twin. Paths to ports and to registers that
  # kept LVT are as before or better.
  set returned 0
  while {1} {
    set back {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [inst_name_of $pin]
      if {[dict exists $swapped $name] && $name ni $back} {
        lappend back $name
      }
    }
    if {[llength $back] == 0} {
      break
    }
    foreach name $back {
      swap_to [dict get $swapped $name] L
      dict unset swapped $name
      incr returned
    }
  }
  set hold_after [worst_slack -min]
  puts [format "leakage: hold with the swaps, worst slack %.1f ps, %.1f ps after %d registers were taken back, TNS %.1f ps" \
    $hold_swapped $hold_after $returned [total_negative_slack -min]]
  puts "leakage: [dict size $swapped] cells stay RVT"

  # Record the swaps that stay
  set channel [open $swaps_file w]
  foreach name [lsort [dict keys $swapped]] {
    puts $channel $name
  }
  close $channel
  report_checks -path_delay min -group_path_count 20 -fields {cap slew fanout} -digits 1 > $::env(REPORTS)/leakage_hold_after.rpt

  # Stop where the swaps cost hold under the margin
  # Swapped registers also move the clock arrivals of their leaves by their
  # clock pin loads, which taking back endpoint registers does not undo. On
  # one partition build that moved the worst hold, a path between two
  # registers that were not swapped, from 8.3 to 8.1 ps, so a loss under
  # 0.5 ps passes.
  set floor [expr {min($margin, $hold_before)}]
  if {$hold_after < $floor - 0.5} {
    utl::error FLW 975 [format "hold is %.1f ps after the swaps, under %.1f ps" $hold_after $floor]
  }
}

# Save the layout
write_db $::env(OUTPUT)
puts "leakage: wrote $::env(OUTPUT)"
