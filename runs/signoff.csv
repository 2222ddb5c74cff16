name,figure,value
hiz_unit,bench_latency_cycles,9
hiz_unit,bench_throughput_pct,100
hiz_unit,cell_area_um2,7172.97
hiz_unit,core_area_um2,24869
hiz_unit,die_area_um2,26332.8
hiz_unit,excepted_endpoints,1818
hiz_unit,exceptions,11
hiz_unit,hold_slack_ns,0.004031
hiz_unit,max_delays_ns,11
hiz_unit,period_ns,1
hiz_unit,power_mw,81.2177
hiz_unit,setup_slack_ns,0.038837
hiz_unit,synth_cells,39278
hiz_unit,timed_endpoints,42814
hiz_unit,wire_length_um,484097
