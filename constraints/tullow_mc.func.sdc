# Tullow-MC top, functional mode

# Define the clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name fabric_clk -period 1250 [get_ports fabric_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan off
# scan_en is 1 only in scan_shift. The flow's own copy leaves it free so that
# placement and repair also see the shift paths.
if {![info exists ::scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate cells and nets by 5%
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate typical-only macros by 10%
# The SRAM and register file views exist at the typical corner only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_128x64 */fakeregfile_64x64}]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Budget the command port
set_input_delay {*}$core_outside -max 450 [get_ports {cmd_valid cmd_data[*] cmd_last}]
set_input_delay {*}$core_outside -min 0 [get_ports {cmd_valid cmd_data[*] cmd_last}]
set_output_delay {*}$core_outside -max 450 [get_ports cmd_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cmd_ready]

# Budget the prediction port
set_input_delay {*}$core_outside -max 500 [get_ports pred_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pred_ready]
set_output_delay {*}$core_outside -max 500 [get_ports {pred_valid pred_data[*] pred_last pred_resp}]
set_output_delay {*}$core_outside -min 0 [get_ports {pred_valid pred_data[*] pred_last pred_resp}]

# Budget the AXI ports
set_input_delay {*}$fabric_outside -max 650 [get_ports {axi_arready axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast axi_rvalid}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {axi_arready axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast axi_rvalid}]
set_output_delay {*}$fabric_outside -max 650 [get_ports {axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arcache[*] axi_arprot[*] axi_arvalid axi_rready}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arcache[*] axi_arprot[*] axi_arvalid axi_rready}]

# Budget the scan ports
# Chain 3 is the top's fabric_clk chain, every other chain runs on core_clk.
set_input_delay {*}$core_outside -max 450 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set_input_delay {*}$fabric_outside -max 450 [get_ports scan_in[3]]
set_input_delay {*}$fabric_outside -min 0 [get_ports scan_in[3]]
set_output_delay {*}$core_outside -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_output_delay {*}$fabric_outside -max 500 [get_ports scan_out[3]]
set_output_delay {*}$fabric_outside -min 0 [get_ports scan_out[3]]

# Bound the reset pins
# Both pins are asynchronous and enter two-stage synchronizers, in their own
# domain and in the other one for the bridge FIFOs. The bound keeps the pin's
# arrival within one core_clk period, so the synchronizers settle; hold is
# meaningless on an asynchronous input. The input delay counts from the clock
# edge at the pin, not from the mean arrival, because the bound ignores clock
# latency and a reference pin would add the tree's insertion delay to it.
# fabric_rst_n also closes axi_arvalid through logic, so that the port is low
# at every edge of a reset. The same bound holds that path, less the port's
# 650 ps output budget, so the fabric pin gets 200 ps of input delay and not
# 450, which would leave the path no time.
set_input_delay -clock core_clk -max 450 [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
set_input_delay -clock fabric_clk -max 200 [get_ports fabric_rst_n]
set_input_delay -clock fabric_clk -min 0 [get_ports fabric_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Bound the clock domain crossings
# core_clk and fabric_clk are asynchronous. Every crossing passes a two-stage
# synchronizer or a Gray-coded FIFO pointer, so each path is bounded to one
# core_clk period for the pointer skew, and hold does not apply across.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
