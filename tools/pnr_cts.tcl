# laypnr clock tree options

# Bound the tree's skew
# laypnr's builder otherwise spends skew on data paths, up to a tenth of the
# period, which the hierarchy's skew limit can't afford.
set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -max_skew $::env(CTS_SKEW_LIMIT) \
  -max_slew $::env(CTS_SLEW_LIMIT) -repair_clock_nets]

# Bound the span of a leaf
# Behind a clock gate the builder otherwise gathers registers that placement
# spread over 80 um and more under one leaf buffer, whose wire then breaks
# the clock slew limit once routed.
if {[info exists ::env(CTS_CLUSTER_DIAMETER)]} {
  lappend ::env(CTS_ARGS) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
puts "clock tree: $::env(CTS_ARGS)"
