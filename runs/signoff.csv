name,figure,value
vvc_alf,bench_block_cycles,8
vvc_alf,bench_max_latency_cycles,28
vvc_alf,bench_max_queued_latency_cycles,44
vvc_alf,cell_area_um2,17158.4
vvc_alf,core_area_um2,61240.9
vvc_alf,die_area_um2,62952.4
vvc_alf,excepted_endpoints,1358
vvc_alf,exceptions,19
vvc_alf,hold_slack_ns,0.000348
vvc_alf,max_delays_ns,1
vvc_alf,period_ns,1
vvc_alf,power_mw,119.538
vvc_alf,setup_slack_ns,-0.007868
vvc_alf,synth_cells,107215
vvc_alf,timed_endpoints,59032
vvc_alf,wire_length_um,1.33289e+06
