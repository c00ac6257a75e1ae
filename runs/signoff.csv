name,figure,value
fdc_branch,bench_cycles_per_sample,4
fdc_branch,bench_latency_cycles,15
fdc_branch,bench_restart_cycles,1021
fdc_branch,cell_area_um2,1.07059e+06
fdc_branch,core_area_um2,1.91637e+06
fdc_branch,die_area_um2,1.98096e+06
fdc_branch,excepted_endpoints,0
fdc_branch,exceptions,4
fdc_branch,hold_slack_ns,0.046408
fdc_branch,period_ns,7.518
fdc_branch,power_mw,82.8672
fdc_branch,setup_slack_ns,-0.611601
fdc_branch,synth_cells,62394
fdc_branch,timed_endpoints,26756
fdc_branch,wire_length_um,5.04368e+06
gridley_fdc,bench_cycles_per_sample,4
gridley_fdc,bench_latency_cycles,15
gridley_fdc,bench_restart_cycles,1021
gridley_fdc,cell_area_um2,428975
gridley_fdc,core_area_um2,9.43758e+06
gridley_fdc,die_area_um2,9.45997e+06
gridley_fdc,excepted_endpoints,368
gridley_fdc,exceptions,24
gridley_fdc,hold_slack_ns,0.110865
gridley_fdc,max_delays_ns,7.5
gridley_fdc,period_ns,7.518
gridley_fdc,power_mw,368.378
gridley_fdc,setup_slack_ns,0.113564
gridley_fdc,synth_cells,19566
gridley_fdc,timed_endpoints,12176
gridley_fdc,wire_length_um,1.97957e+06
