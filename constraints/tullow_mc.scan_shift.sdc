# Tullow-MC top, scan shift mode

# Define the clocks
# Both clocks shift at 100 MHz under their functional names.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold shift and resets
# scan_en selects the scan inputs and opens every clock gate. The reset pins
# are held inactive so the reset synchronizers cannot disturb the shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]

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

# Budget the scan ports
# Chain 3 is the top's fabric_clk chain, every other chain runs on core_clk.
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_input_delay {*}$fabric_outside -max 4000 [get_ports scan_in[3]]
set_input_delay {*}$fabric_outside -min 0 [get_ports scan_in[3]]
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_output_delay {*}$fabric_outside -max 4000 [get_ports scan_out[3]]
set_output_delay {*}$fabric_outside -min 0 [get_ports scan_out[3]]

# Budget functional ports for shift
set core_inputs [get_ports {cmd_valid cmd_data[*] cmd_last pred_ready}]
set core_outputs [get_ports {cmd_ready pred_valid pred_data[*] pred_last pred_resp}]
set fabric_inputs [get_ports {axi_arready axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast axi_rvalid}]
set fabric_outputs [get_ports {axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arcache[*] axi_arprot[*] axi_arvalid axi_rready}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$fabric_outside -max 4000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 4000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Bound the clock domain crossings
# The clocks stay asynchronous in shift. No chain mixes them, so only
# functional crossings remain, bounded as in the functional mode.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
