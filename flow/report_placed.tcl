# Placed timing at the slow corner

# Load the placed database
set reports $::env(REPORTS)
set failed 0
foreach liberty $::env(CORNER_LIBS) {
  read_liberty $liberty
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report setup and hold
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/setup_endpoints.txt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# Count what the flow placed
set block [ord::get_db_block]
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
    incr cells
  }
}
puts "placed: $cells cells, $macros macros"

# Fail on an unconstrained endpoint
check_setup -unconstrained_endpoints > $reports/unconstrained.txt
set unconstrained [llength [lsearch -all -inline -regexp [split [read [open $reports/unconstrained.txt]] "\n"] {\S}]]
if {$unconstrained > 0} {
  puts "FAIL unconstrained endpoints: see $reports/unconstrained.txt"
  incr failed
} else {
  puts "PASS no unconstrained endpoint"
}

# Fail on an illegal macro or cell
if {[catch {check_placement -verbose} message]} {
  puts "FAIL placement is not legal: $message"
  incr failed
} else {
  puts "PASS placement and macros are legal"
}

# Fail on an unconnected supply pin
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "  $net: $message"
    incr open_supplies
  }
}
if {$open_supplies > 0} {
  puts "FAIL $open_supplies unconnected supply pins or grids"
  incr failed
} else {
  puts "PASS every supply pin reaches the grid"
}
exit [expr {$failed > 0}]
