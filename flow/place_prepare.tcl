# Global placement preparation

# Set the router's design repair
# Timing-driven placement then buffers only for timing and for the limits
# that sign-off checks.
if {[info exists ::env(PNR_REPAIR_HOOK)]} {
  source $::env(PNR_REPAIR_HOOK)
}
