name,figure,value
cps_tile,bench_latency_cycles,34
cps_tile,bench_quad_throughput,1
cps_tile,cell_area_um2,7787.21
cps_tile,core_area_um2,13101
cps_tile,die_area_um2,13810.2
cps_tile,excepted_endpoints,0
cps_tile,exceptions,4
cps_tile,hold_slack_ns,0.00895
cps_tile,period_ns,0.833
cps_tile,power_mw,6.64704
cps_tile,setup_slack_ns,0.002915
cps_tile,synth_cells,46526
cps_tile,timed_endpoints,33958
cps_tile,wire_length_um,212212
cps_top,bench_latency_cycles,34
cps_top,bench_quad_throughput,1
cps_top,cell_area_um2,8764.33
cps_top,core_area_um2,252812
cps_top,die_area_um2,258598
cps_top,excepted_endpoints,2146
cps_top,exceptions,22
cps_top,hold_slack_ns,0.005427
cps_top,max_delays_ns,15.833
cps_top,period_ns,0.833
cps_top,power_mw,133.365
cps_top,setup_slack_ns,0.011867
cps_top,synth_cells,18248
cps_top,timed_endpoints,41034
cps_top,wire_length_um,2.13075e+06
