# Interpolation partition, functional mode

# Define the clock
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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

# Derate the typical-only L1 banks by 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Budget the partition boundary
# Every functional port is registered in the top too. The top's side of each
# crossing gets 500 ps of the period (clock to output and its own wire), the
# partition keeps the rest.
set boundary_inputs [get_ports {rst_n blk_valid blk_data[*] l2req_ready l2rsp_valid l2rsp_id[*] l2rsp_beat l2rsp_data[*] l2rsp_err ipred_ready}]
set boundary_outputs [get_ports {blk_ready l2req_valid l2req_tile[*] l2req_id[*] ipred_valid ipred_data[*] ipred_last ipred_err}]
set_input_delay {*}$outside -max 500 $boundary_inputs
set_input_delay {*}$outside -min 0 $boundary_inputs
set_output_delay {*}$outside -max 500 $boundary_outputs
set_output_delay {*}$outside -min 0 $boundary_outputs

# Budget the scan ports
set_input_delay {*}$outside -max 500 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
