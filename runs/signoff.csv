name,figure,value
vvc_alf,bench_block_cycles,8
vvc_alf,bench_max_latency_cycles,28
vvc_alf,bench_max_queued_latency_cycles,44
vvc_alf,cell_area_um2,18134.6
vvc_alf,core_area_um2,61932.6
vvc_alf,die_area_um2,63653.4
vvc_alf,excepted_endpoints,1354
vvc_alf,exceptions,19
vvc_alf,hold_slack_ns,-0.026495
vvc_alf,max_delays_ns,1
vvc_alf,period_ns,1
vvc_alf,power_mw,127.445
vvc_alf,setup_slack_ns,-0.153324
vvc_alf,synth_cells,109045
vvc_alf,timed_endpoints,59954
vvc_alf,wire_length_um,1.75996e+06
