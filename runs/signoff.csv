name,figure,value
wpc,bench_msamples_per_s,547.945
wpc,cell_area_um2,842894
wpc,core_area_um2,3.55052e+06
wpc,die_area_um2,3.63433e+06
wpc,excepted_endpoints,1616
wpc,exceptions,12
wpc,hold_slack_ns,-0.283459
wpc,max_delays_ns,57.3
wpc,period_ns,7.3
wpc,power_mw,19.9583
wpc,setup_slack_ns,-14.338
wpc,synth_cells,48880
wpc,timed_endpoints,22896
wpc,wire_length_um,3.92952e+06
