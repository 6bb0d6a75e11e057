# Partition timing view of one corner and its abstract

# Load one corner's libraries and the layout
foreach liberty $::env(CORNER_LIBS) {
  read_liberty $liberty
}
read_db $::env(DATABASE)

# Drop the input drivers
# A view must not count the driving cell of its ports into every arc, or the
# top would read hold from the partition about 25 ps better than it is.
proc set_driving_cell {args} {}

# Read the functional constraints
# A partition's view keeps scan_en free, because the top times scan shift
# through the same view. The top's view holds scan_en at 0 as its mode does.
set ::clock_tree_built $::env(TREE_BUILT)
if {$::env(SCAN_FREE)} {
  set ::scan_enable_free 1
}
source $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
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
