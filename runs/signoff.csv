name,figure,value
hrq,bench_completion_latency_cycles,14
hrq,bench_cycles,22512
hrq,bench_events_per_cycle,1
hrq,bench_request_entries_per_cycle,0.5
hrq,bench_response_entries_per_cycle,0.5
hrq,cell_area_um2,19682.7
hrq,core_area_um2,92888.3
hrq,die_area_um2,96162.6
hrq,excepted_endpoints,616
hrq,exceptions,31
hrq,hold_slack_ns,0.003246
hrq,max_delays_ns,1.111
hrq,period_ns,1.111
hrq,power_mw,157.404
hrq,setup_slack_ns,0.000363
hrq,synth_cells,107543
hrq,timed_endpoints,117328
hrq,wire_length_um,1.58049e+06
hrq_eco,bench_completion_latency_cycles,14
hrq_eco,bench_cycles,22512
hrq_eco,bench_events_per_cycle,1
hrq_eco,bench_request_entries_per_cycle,0.5
hrq_eco,bench_response_entries_per_cycle,0.5
hrq_eco,cell_area_um2,19748.1
hrq_eco,core_area_um2,92888.3
hrq_eco,die_area_um2,96162.6
hrq_eco,excepted_endpoints,616
hrq_eco,exceptions,31
hrq_eco,hold_slack_ns,0.003246
hrq_eco,max_delays_ns,1.111
hrq_eco,period_ns,1.111
hrq_eco,power_mw,157.475
hrq_eco,setup_slack_ns,0.016095
hrq_eco,synth_cells,107543
hrq_eco,timed_endpoints,117328
hrq_eco,wire_length_um,1.62032e+06
