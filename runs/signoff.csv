name,figure,value
wpc,bench_msamples_per_s,547.945
wpc,cell_area_um2,917718
wpc,core_area_um2,3.55052e+06
wpc,die_area_um2,3.63433e+06
wpc,excepted_endpoints,12818
wpc,exceptions,11
wpc,hold_slack_ns,0.032927
wpc,max_delays_ns,57.3
wpc,period_ns,7.3
wpc,power_mw,23.5674
wpc,setup_slack_ns,0.026282
wpc,synth_cells,50326
wpc,timed_endpoints,29551
wpc,wire_length_um,3.94031e+06
wpc_b0,bench_msamples_per_s,547.945
wpc_b0,cell_area_um2,919415
wpc_b0,cells_added_share,0.0031029
wpc_b0,cells_moved_share,0.000600561
wpc_b0,core_area_um2,3.55052e+06
wpc_b0,die_area_um2,3.63433e+06
wpc_b0,excepted_endpoints,12818
wpc_b0,exceptions,11
wpc_b0,hold_slack_ns,0.059488
wpc_b0,max_delays_ns,57.3
wpc_b0,period_ns,7.3
wpc_b0,power_mw,23.5676
wpc_b0,setup_slack_ns,0.039829
wpc_b0,synth_cells,50326
wpc_b0,timed_endpoints,29551
wpc_b0,wire_length_um,3.9449e+06
wpc_b1,bench_msamples_per_s,547.945
wpc_b1,cell_area_um2,919415
wpc_b1,cells_added_share,0
wpc_b1,cells_moved_share,0
wpc_b1,core_area_um2,3.55052e+06
wpc_b1,die_area_um2,3.63433e+06
wpc_b1,excepted_endpoints,12824
wpc_b1,exceptions,11
wpc_b1,hold_slack_ns,0.059488
wpc_b1,max_delays_ns,57.3
wpc_b1,period_ns,7.3
wpc_b1,power_mw,23.573
wpc_b1,setup_slack_ns,0.039686
wpc_b1,synth_cells,49895
wpc_b1,timed_endpoints,29555
wpc_b1,wire_length_um,3.95197e+06
wpc_d0,bench_msamples_per_s,547.945
wpc_d0,cell_area_um2,905291
wpc_d0,core_area_um2,3.07624e+06
wpc_d0,core_aspect,1
wpc_d0,die_area_um2,3.15183e+06
wpc_d0,excepted_endpoints,12872
wpc_d0,exceptions,11
wpc_d0,hold_slack_ns,0.049592
wpc_d0,max_delays_ns,57.3
wpc_d0,period_ns,7.3
wpc_d0,power_mw,23.3378
wpc_d0,setup_slack_ns,0.011608
wpc_d0,synth_cells,50326
wpc_d0,timed_endpoints,29638
wpc_d0,wire_length_um,3.42133e+06
