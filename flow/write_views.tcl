# Timing view of one mode and corner, and the abstract

# Load one corner's libraries and the layout
foreach liberty $::env(CORNER_LIBS) {
  read_liberty $liberty
}
read_db $::env(DATABASE)

# Copy the mode's constraints without input drivers
# The timing model would count the driving cell of each port into every arc,
# and the top would then read hold from this view about 25 ps better than it
# is, so the view is written from a copy without set_driving_cell.
set mode_sdc [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $mode_sdc]]
close $mode_sdc
set kept {}
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
set view_sdc [file rootname $::env(VIEW)].sdc
set copy [open $view_sdc w]
puts $copy [join $kept "\n"]
close $copy
puts "views: $view_sdc without $dropped set_driving_cell lines"

# Read the constraints
# A partition's view keeps scan_en free, because the top times scan shift
# through the same view. The top's functional view holds scan_en at 0 as its
# mode does. Its shift view frees scan_en too: the timer passes no clock
# edge through a clock gate whose test enable is held at 1, which would leave
# every gated scan flop out of the model.
set ::clock_tree_built $::env(TREE_BUILT)
if {$::env(SCAN_FREE)} {
  set ::scan_enable_free 1
}
source $view_sdc
if {$::env(SCAN_FREE)} {
  unset_case_analysis [get_ports scan_en]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Report the mean clock arrivals that the port budgets count from
foreach clock [all_clocks] {
  puts "views: mean arrival of [get_name $clock] [format %.1f [mean_clock_arrival [get_name $clock]]] ps"
}

# Write the timing model without source latency
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(LIBRARY_NAME) $::env(VIEW)
puts "views: wrote $::env(VIEW)"

# Write the abstract once
if {$::env(LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
  puts "views: wrote $::env(LEF)"
}
