# Tullow-MC top, layout flow

# Leave scan_en free
# Synthesis, placement and repair then also see the shift paths, which need
# hold buffers that the functional mode alone would not show.
set ::scan_enable_free 1
source constraints/tullow_mc.func.sdc

# Hold the fabric pin's gate on ARVALID tighter than sign-off
# The flow keeps the pin's 450 ps input delay and bounds its path to
# axi_arvalid by one fabric_clk period, about 35 ps of slack, where sign-off
# leaves it over 100 ps. With sign-off's looser bound, placement weighted its
# nets otherwise and the centre strip came out congested (6,104 tracks over
# at global routing, the parser's clock gate enables 970 ps late after
# routing); with this one the top routes as before.
set_input_delay -clock fabric_clk -max 450 [get_ports fabric_rst_n]
set_max_delay 1250 -from [get_ports fabric_rst_n] -to [get_ports axi_arvalid]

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

# Bound the east outputs from the clock pin
# A chip may time the prediction port and cmd_ready from the clock pin instead
# of the mean arrival. Once the tree is built, a second output delay without a
# reference pin holds insertion, clock to output and wire to that budget in
# the flow's repair. Sign-off reads only the mode files.
set pred_pin_delay 500
set ready_pin_delay 450
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_output_delay -clock core_clk -max $pred_pin_delay -add_delay [get_ports {pred_valid pred_data[*] pred_last pred_resp}]
  set_output_delay -clock core_clk -max $ready_pin_delay -add_delay [get_ports cmd_ready]
}

# Name the budgeted ports by clock
# The ECO stage's hold rounds move these ports' minimum delays.
set core_inputs {cmd_valid cmd_data[*] cmd_last pred_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}
set fabric_inputs {axi_arready axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast axi_rvalid scan_in[3]}
set east_outputs {pred_valid pred_data[*] pred_last pred_resp cmd_ready}
