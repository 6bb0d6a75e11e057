# Port slack under a delivered SDC

# Load the corner's libraries, the layout and its parasitics
foreach liberty $::env(CORNER_LIBS) {
  read_liberty $liberty
}
if {[file extension $::env(LAYOUT)] eq ".def"} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(LAYOUT)
} else {
  read_db $::env(LAYOUT)
}
read_spef $::env(SPEF)

# Time as sign-off does
if {[info exists ::env(PNR_TIMING_HOOK)]} {
  source $::env(PNR_TIMING_HOOK)
}

# Read the SDC as delivered
source $::env(SDC)
set_propagated_clock [all_clocks]
puts "port_slack: $::env(SDC) on [file tail $::env(LAYOUT)] with [file tail $::env(SPEF)]"

# Write every port and the worst path to every endpoint
# Each endpoint keeps its worst path alone, as sign-off records it, so that
# an input's slack is read the same way from both reports.
set report [open $::env(REPORT) w]
foreach port [concat [all_inputs] [all_outputs]] {
  puts $report "port [get_full_name $port] [get_property $port direction]"
}
foreach side {max min} {
  set count 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000] {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    puts $report [format "path %s %s %s %.4f" $side $finish $start [get_property $end slack]]
    incr count
  }
  puts "port_slack: $count $side endpoints"
}
close $report
