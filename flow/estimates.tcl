# Router estimates and design repair

# Set the router's own options
# The tree step and global routing then estimate wires as extraction will
# find them, and repair no limit that sign-off does not set.
foreach hook {PNR_ESTIMATE_HOOK PNR_REPAIR_HOOK} {
  if {[info exists ::env($hook)]} {
    source $::env($hook)
  }
}
