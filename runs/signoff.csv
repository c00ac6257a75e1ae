name,figure,value
fdc_branch,bench_cycles_per_sample,4
fdc_branch,bench_latency_cycles,15
fdc_branch,bench_restart_cycles,1019
fdc_branch,cell_area_um2,1.05354e+06
fdc_branch,core_area_um2,2.01546e+06
fdc_branch,die_area_um2,2.08165e+06
fdc_branch,hold_slack_ns,-0.041709
fdc_branch,period_ns,7.518
fdc_branch,power_mw,84.6032
fdc_branch,setup_slack_ns,-1.52442
fdc_branch,synth_cells,65729
fdc_branch,wire_length_um,5.23812e+06
