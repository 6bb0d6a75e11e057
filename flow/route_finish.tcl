# Detailed routing completion

# Mend markers that the route left
# At the top the route has ended with up to 27 spacing markers on M4 at the
# east tag array's pins, on nets that run to both tag arrays.
if {[info exists ::env(PNR_ROUTE_HOOK)]} {
  source $::env(PNR_ROUTE_HOOK)
}
