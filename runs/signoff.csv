name,figure,value
rsq,bench_decisions_per_cycle,1
rsq,bench_fast_latency_cycles,6
rsq,bench_held_latency_cycles,5
rsq,bench_mbist_cycles,5123
rsq,bench_stream_gbps,268.9
rsq,cell_area_um2,19546.2
rsq,core_area_um2,72818.1
rsq,die_area_um2,75233
rsq,excepted_endpoints,40
rsq,exceptions,10
rsq,hold_slack_ns,0.002283
rsq,max_delays_ns,0.952
rsq,period_ns,0.952
rsq,power_mw,251.393
rsq,setup_slack_ns,0.012083
rsq,synth_cells,86862
rsq,timed_endpoints,198998
rsq,wire_length_um,1.58321e+06
