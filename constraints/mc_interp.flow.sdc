# Interpolation partition, layout flow

# Leave scan_en free
# Synthesis, placement and repair then also see the shift paths, which need
# hold buffers that the functional mode alone would not show.
set ::scan_enable_free 1
source constraints/mc_interp.func.sdc

# Time scan_en at the shift clock
# In sign-off scan_en is constant in func and has the 10 ns shift clock in
# scan_shift, so the flow gives its paths nine core_clk cycles, about that
# shift period, and keeps their hold check on the launching edge.
set_multicycle_path -setup 9 -from [get_ports scan_en]
set_multicycle_path -hold 8 -from [get_ports scan_en]

# Give the boundary inputs a hold margin of their own
# The last hold repair runs on global routes, which price the long port nets
# (pin to first buffer, up to 115 um) on their global layers, while the
# router takes most of each wire to M6. Such a path read up to 18 ps more
# hold there than in sign-off, and l2rsp_data[99] was left at 21.8 ps that
# sign-off read at 4.4 ps. Once the tree is built, a second minimum delay
# moves every boundary input's hold check 15 ps earlier. Sign-off reads only
# the mode files.
set port_hold_margin 15
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_input_delay {*}$outside -min [expr {-$port_hold_margin}] -add_delay $boundary_inputs
}
