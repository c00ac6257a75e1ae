name,figure,value
fdc_branch,bench_cycles_per_sample,4
fdc_branch,bench_latency_cycles,15
fdc_branch,bench_restart_cycles,1019
fdc_branch,cell_area_um2,992774
fdc_branch,core_area_um2,2.01546e+06
fdc_branch,die_area_um2,2.08165e+06
fdc_branch,excepted_endpoints,0
fdc_branch,exceptions,4
fdc_branch,hold_slack_ns,0.033172
fdc_branch,period_ns,7.518
fdc_branch,power_mw,80.5502
fdc_branch,setup_slack_ns,-0.446219
fdc_branch,synth_cells,57082
fdc_branch,timed_endpoints,26824
fdc_branch,wire_length_um,4.72822e+06
gridley_fdc,bench_cycles_per_sample,4
gridley_fdc,bench_latency_cycles,15
gridley_fdc,bench_restart_cycles,1019
gridley_fdc,cell_area_um2,383686
gridley_fdc,core_area_um2,9.87904e+06
gridley_fdc,die_area_um2,9.90192e+06
gridley_fdc,excepted_endpoints,388
gridley_fdc,exceptions,24
gridley_fdc,hold_slack_ns,0.11034
gridley_fdc,max_delays_ns,7.5
gridley_fdc,period_ns,7.518
gridley_fdc,power_mw,357.474
gridley_fdc,setup_slack_ns,0.302519
gridley_fdc,synth_cells,19731
gridley_fdc,timed_endpoints,12232
gridley_fdc,wire_length_um,1.7655e+06
