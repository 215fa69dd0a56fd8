name,figure,value
rsq,bench_decisions_per_cycle,1
rsq,bench_fast_latency_cycles,6
rsq,bench_held_latency_cycles,5
rsq,bench_mbist_cycles,5123
rsq,bench_stream_gbps,268.9
rsq,cell_area_um2,19762.7
rsq,core_area_um2,72818.1
rsq,die_area_um2,75233
rsq,excepted_endpoints,40
rsq,exceptions,10
rsq,hold_slack_ns,0.003757
rsq,max_delays_ns,0.952
rsq,period_ns,0.952
rsq,power_mw,251.789
rsq,setup_slack_ns,0.018341
rsq,synth_cells,86480
rsq,timed_endpoints,198995
rsq,wire_length_um,1.56722e+06
