name,figure,value
venc_chip,bench_cycles,139587
venc_chip,bench_power_from_ns,562961
venc_chip,bench_power_to_ns,706450
venc_chip,bench_segment_cycles,1652
venc_chip,cell_area_um2,1.02646e+06
venc_chip,core_area_um2,5.42182e+06
venc_chip,die_area_um2,9.56071e+06
venc_chip,excepted_endpoints,17360
venc_chip,exceptions,27
venc_chip,hold_slack_ns,0.041273
venc_chip,max_delays_ns,8
venc_chip,period_ns,8.6957
venc_chip,power_mw,75.2897
venc_chip,setup_slack_ns,0.169559
venc_chip,synth_cells,35374
venc_chip,timed_endpoints,98034
venc_chip,wire_length_um,3.87611e+06
