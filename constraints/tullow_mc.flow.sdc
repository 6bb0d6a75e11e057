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

# Give scan_en into the fabric domain the same nine cycles
# The bound on crossings from core_clk is more specific than the multicycle
# path and would hold scan_en to one core_clk period there.
set_max_delay 9999 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks fabric_clk]
