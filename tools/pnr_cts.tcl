# laypnr clock tree options

# Bound the tree's skew
# laypnr's builder otherwise spends skew on data paths, up to a tenth of the
# period, which the hierarchy's skew limit can't afford.
set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -max_skew $::env(CTS_SKEW_LIMIT) \
  -max_slew $::env(CTS_SLEW_LIMIT) -repair_clock_nets]
puts "clock tree: $::env(CTS_ARGS)"
