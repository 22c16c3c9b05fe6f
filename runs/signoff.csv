name,figure,value
vvc_alf,bench_block_cycles,8
vvc_alf,bench_max_latency_cycles,28
vvc_alf,bench_max_queued_latency_cycles,44
vvc_alf,cell_area_um2,18067.2
vvc_alf,core_area_um2,61999.2
vvc_alf,die_area_um2,63721.1
vvc_alf,excepted_endpoints,1354
vvc_alf,exceptions,19
vvc_alf,hold_slack_ns,-0.00345
vvc_alf,max_delays_ns,1
vvc_alf,period_ns,1
vvc_alf,power_mw,123.121
vvc_alf,setup_slack_ns,-0.109064
vvc_alf,synth_cells,110607
vvc_alf,timed_endpoints,60090
vvc_alf,wire_length_um,1.59287e+06
