name,figure,value
flamenco_fm,bench_latency_slice0,18
flamenco_fm,bench_latency_slice1,18
flamenco_fm,bench_latency_slice2,18
flamenco_fm,bench_latency_slice3,18
flamenco_fm,bench_latency_spread,0
flamenco_fm,bench_search_cycles,283
flamenco_fm,bench_search_cycles_partial,277
flamenco_fm,cell_area_um2,8768.43
flamenco_fm,core_area_um2,177961
flamenco_fm,die_area_um2,179808
flamenco_fm,excepted_endpoints,460
flamenco_fm,exceptions,16
flamenco_fm,hold_slack_ns,-0.008157
flamenco_fm,max_delays_ns,1.111
flamenco_fm,period_ns,1.111
flamenco_fm,power_mw,295.131
flamenco_fm,setup_slack_ns,0.02812
flamenco_fm,synth_cells,50353
flamenco_fm,timed_endpoints,47418
flamenco_fm,wire_length_um,504139
fm_slice,bench_latency_slice0,18
fm_slice,bench_latency_slice1,18
fm_slice,bench_latency_slice2,18
fm_slice,bench_latency_slice3,18
fm_slice,bench_latency_spread,0
fm_slice,bench_search_cycles,283
fm_slice,bench_search_cycles_partial,277
fm_slice,cell_area_um2,8546.97
fm_slice,core_area_um2,29092.8
fm_slice,die_area_um2,29577.6
fm_slice,excepted_endpoints,0
fm_slice,exceptions,4
fm_slice,hold_slack_ns,0.010298
fm_slice,period_ns,1.111
fm_slice,power_mw,60.3858
fm_slice,setup_slack_ns,0.015395
fm_slice,synth_cells,63444
fm_slice,timed_endpoints,22892
fm_slice,wire_length_um,447589
