# Tullow-MC top, layout flow

# Leave scan_en free
# Synthesis, placement and repair then also see the shift paths, which need
# hold buffers that the functional mode alone would not show.
set ::scan_enable_free 1
source constraints/tullow_mc.func.sdc
