name,figure,value
tnr,bench_steady_from_ns,19075
tnr,bench_steady_to_ns,255762
tnr,bench_stripe_fill_cycles,1747
tnr,cell_area_um2,8233.53
tnr,core_area_um2,23714.6
tnr,die_area_um2,25092.9
tnr,excepted_endpoints,1580
tnr,exceptions,18
tnr,hold_slack_ns,0.009286
tnr,max_delays_ns,15.909
tnr,period_ns,0.909
tnr,power_mw,22.499
tnr,setup_slack_ns,0.010547
tnr,synth_cells,48879
tnr,timed_endpoints,48204
tnr,wire_length_um,295430
