# Placed timing at the slow corner

# Load the placed database
set reports $::env(REPORTS)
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

# Check constraints
check_setup -verbose > $reports/check_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
