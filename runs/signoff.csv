name,figure,value
rsq,bench_decisions_per_cycle,1
rsq,bench_fast_latency_cycles,6
rsq,bench_held_latency_cycles,5
rsq,bench_mbist_cycles,5123
rsq,bench_stream_gbps,268.9
rsq,cell_area_um2,19969.1
rsq,core_area_um2,72818.1
rsq,die_area_um2,75233
rsq,excepted_endpoints,24
rsq,exceptions,10
rsq,hold_slack_ns,1e-05
rsq,max_delays_ns,0.952
rsq,period_ns,0.952
rsq,power_mw,252.811
rsq,setup_slack_ns,0.003499
rsq,synth_cells,88708
rsq,timed_endpoints,206580
rsq,wire_length_um,1.92439e+06
