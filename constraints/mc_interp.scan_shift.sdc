# Interpolation partition, scan shift mode

# Define the clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold shift and reset
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

# Set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate cells and nets by 5%
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the typical-only L1 banks by 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Budget scan and boundary ports
# The top's pins take 4.0 ns outside and its own wiring up to 1.0 ns more.
set shift_inputs [get_ports {scan_in[*] blk_valid blk_data[*] l2req_ready l2rsp_valid l2rsp_id[*] l2rsp_beat l2rsp_data[*] l2rsp_err ipred_ready}]
set shift_outputs [get_ports {scan_out[*] blk_ready l2req_valid l2req_tile[*] l2req_id[*] ipred_valid ipred_data[*] ipred_last ipred_err}]
set_input_delay {*}$outside -max 5000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 5000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
