# Tullow-MC top, layout flow

# Leave scan_en free
# Synthesis, placement and repair then also see the shift paths, which need
# hold buffers that the functional mode alone would not show.
set ::scan_enable_free 1
source constraints/tullow_mc.func.sdc

# Time scan_en at the shift clock
# In sign-off scan_en is constant in func and has the 10 ns shift clock in
# scan_shift, so the flow gives its paths nine core_clk cycles, about that
# shift period, and keeps their hold check on the launching edge.
set_multicycle_path -setup 9 -from [get_ports scan_en]
set_multicycle_path -hold 8 -from [get_ports scan_en]
