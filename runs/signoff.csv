name,figure,value
mc_interp,bench_axi_read_utilization_pct,75
mc_interp,bench_cycles,8621
mc_interp,bench_interp_samples_per_kcycle,3444
mc_interp,cell_area_um2,7487.06
mc_interp,core_area_um2,17847.7
mc_interp,die_area_um2,18441.4
mc_interp,excepted_endpoints,0
mc_interp,exceptions,3
mc_interp,hold_slack_ns,0.008591
mc_interp,period_ns,1.111
mc_interp,power_mw,34.033
mc_interp,setup_slack_ns,0.03288
mc_interp,synth_cells,35998
mc_interp,timed_endpoints,45183
mc_interp,wire_length_um,298378
tullow_mc,bench_axi_read_utilization_pct,75
tullow_mc,bench_cycles,8621
tullow_mc,bench_interp_samples_per_kcycle,3444
tullow_mc,cell_area_um2,7753.56
tullow_mc,core_area_um2,72673.1
tullow_mc,die_area_um2,113421
tullow_mc,excepted_endpoints,242
tullow_mc,exceptions,13
tullow_mc,hold_slack_ns,0.007848
tullow_mc,max_delays_ns,1.111
tullow_mc,period_ns,1.111
tullow_mc,power_mw,253.94
tullow_mc,setup_slack_ns,0.036197
tullow_mc,synth_cells,35901
tullow_mc,timed_endpoints,55662
tullow_mc,wire_length_um,765633
tullow_mc_bipred_offset,bench_axi_read_utilization_pct,72
tullow_mc_bipred_offset,bench_cycles,8636
tullow_mc_bipred_offset,bench_interp_samples_per_kcycle,3379
tullow_mc_bipred_offset,cell_area_um2,7405.37
tullow_mc_bipred_offset,core_area_um2,72252.4
tullow_mc_bipred_offset,die_area_um2,112907
tullow_mc_bipred_offset,excepted_endpoints,240
tullow_mc_bipred_offset,exceptions,13
tullow_mc_bipred_offset,hold_slack_ns,0.002959
tullow_mc_bipred_offset,max_delays_ns,1.111
tullow_mc_bipred_offset,period_ns,1.111
tullow_mc_bipred_offset,power_mw,253.941
tullow_mc_bipred_offset,setup_slack_ns,0.056592
tullow_mc_bipred_offset,synth_cells,34730
tullow_mc_bipred_offset,timed_endpoints,53730
tullow_mc_bipred_offset,wire_length_um,747212
tullow_mc_status_clear,bench_axi_read_utilization_pct,72
tullow_mc_status_clear,bench_cycles,8636
tullow_mc_status_clear,bench_interp_samples_per_kcycle,3379
tullow_mc_status_clear,cell_area_um2,7425.38
tullow_mc_status_clear,core_area_um2,72252.4
tullow_mc_status_clear,die_area_um2,112907
tullow_mc_status_clear,excepted_endpoints,240
tullow_mc_status_clear,exceptions,13
tullow_mc_status_clear,hold_slack_ns,0.00995
tullow_mc_status_clear,max_delays_ns,1.111
tullow_mc_status_clear,period_ns,1.111
tullow_mc_status_clear,power_mw,254.45
tullow_mc_status_clear,setup_slack_ns,0.031375
tullow_mc_status_clear,synth_cells,34956
tullow_mc_status_clear,timed_endpoints,53730
tullow_mc_status_clear,wire_length_um,741367
