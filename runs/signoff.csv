name,figure,value
mc_interp,bench_axi_read_utilization_pct,56
mc_interp,bench_cycles,11787
mc_interp,bench_interp_samples_per_kcycle,2541
mc_interp,cell_area_um2,7014.09
mc_interp,core_area_um2,17327.3
mc_interp,die_area_um2,17912.3
mc_interp,excepted_endpoints,0
mc_interp,exceptions,3
mc_interp,hold_slack_ns,0.004143
mc_interp,period_ns,1.111
mc_interp,power_mw,32.7146
mc_interp,setup_slack_ns,0.031682
mc_interp,synth_cells,34533
mc_interp,timed_endpoints,42161
mc_interp,wire_length_um,280597
tullow_mc,bench_axi_read_utilization_pct,56
tullow_mc,bench_cycles,11787
tullow_mc,bench_interp_samples_per_kcycle,2541
tullow_mc,cell_area_um2,8825.26
tullow_mc,core_area_um2,32274.5
tullow_mc,die_area_um2,109849
tullow_mc,excepted_endpoints,240
tullow_mc,exceptions,13
tullow_mc,hold_slack_ns,0.002183
tullow_mc,max_delays_ns,1.111
tullow_mc,period_ns,1.111
tullow_mc,power_mw,117.083
tullow_mc,setup_slack_ns,0.018409
tullow_mc,synth_cells,31566
tullow_mc,timed_endpoints,53374
tullow_mc,wire_length_um,784341
