name,figure,value
warmouth_mtt,bench_cycles,46256
warmouth_mtt,bench_hit_latency_cycles,10
warmouth_mtt,bench_hit_request_rate,1
warmouth_mtt,bench_hit_run_rate,1
warmouth_mtt,bench_line_cross_request_rate,0.3377
warmouth_mtt,cell_area_um2,6598.08
warmouth_mtt,core_area_um2,37053.1
warmouth_mtt,die_area_um2,37945.6
warmouth_mtt,excepted_endpoints,17348
warmouth_mtt,exceptions,16
warmouth_mtt,hold_slack_ns,0.00924
warmouth_mtt,max_delays_ns,1.176
warmouth_mtt,period_ns,1.176
warmouth_mtt,power_mw,33.0318
warmouth_mtt,setup_slack_ns,0.038926
warmouth_mtt,synth_cells,39895
warmouth_mtt,timed_endpoints,42647
warmouth_mtt,wire_length_um,491229
warmouth_mtt_900,bench_cycles,47142
warmouth_mtt_900,bench_hit_latency_cycles,10
warmouth_mtt_900,bench_hit_request_rate,1
warmouth_mtt_900,bench_hit_run_rate,1
warmouth_mtt_900,bench_line_cross_request_rate,0.3377
warmouth_mtt_900,cell_area_um2,6939.74
warmouth_mtt_900,core_area_um2,37053.1
warmouth_mtt_900,die_area_um2,37945.6
warmouth_mtt_900,excepted_endpoints,17526
warmouth_mtt_900,exceptions,16
warmouth_mtt_900,hold_slack_ns,0.009227
warmouth_mtt_900,max_delays_ns,1.111
warmouth_mtt_900,period_ns,1.111
warmouth_mtt_900,power_mw,35.2228
warmouth_mtt_900,setup_slack_ns,0.041535
warmouth_mtt_900,synth_cells,40946
warmouth_mtt_900,timed_endpoints,43057
warmouth_mtt_900,wire_length_um,515507
warmouth_mtt_eco1,bench_cycles,46275
warmouth_mtt_eco1,bench_hit_latency_cycles,10
warmouth_mtt_eco1,bench_hit_request_rate,1
warmouth_mtt_eco1,bench_hit_run_rate,1
warmouth_mtt_eco1,bench_line_cross_request_rate,0.3377
warmouth_mtt_eco1,cell_area_um2,6624.69
warmouth_mtt_eco1,core_area_um2,37053.1
warmouth_mtt_eco1,die_area_um2,37945.6
warmouth_mtt_eco1,excepted_endpoints,17438
warmouth_mtt_eco1,exceptions,16
warmouth_mtt_eco1,hold_slack_ns,0.008646
warmouth_mtt_eco1,max_delays_ns,1.176
warmouth_mtt_eco1,period_ns,1.176
warmouth_mtt_eco1,power_mw,33.0383
warmouth_mtt_eco1,setup_slack_ns,0.038934
warmouth_mtt_eco1,synth_cells,39986
warmouth_mtt_eco1,timed_endpoints,42857
warmouth_mtt_eco1,wire_length_um,495940
warmouth_mtt_eco2,bench_cycles,47134
warmouth_mtt_eco2,bench_hit_latency_cycles,10
warmouth_mtt_eco2,bench_hit_request_rate,1
warmouth_mtt_eco2,bench_hit_run_rate,1
warmouth_mtt_eco2,bench_line_cross_request_rate,0.3377
warmouth_mtt_eco2,cell_area_um2,6995.21
warmouth_mtt_eco2,core_area_um2,37053.1
warmouth_mtt_eco2,die_area_um2,37945.6
warmouth_mtt_eco2,excepted_endpoints,17452
warmouth_mtt_eco2,exceptions,16
warmouth_mtt_eco2,hold_slack_ns,0.008578
warmouth_mtt_eco2,max_delays_ns,1.176
warmouth_mtt_eco2,period_ns,1.176
warmouth_mtt_eco2,power_mw,33.7617
warmouth_mtt_eco2,setup_slack_ns,0.02421
warmouth_mtt_eco2,synth_cells,40676
warmouth_mtt_eco2,timed_endpoints,42872
warmouth_mtt_eco2,wire_length_um,587253
