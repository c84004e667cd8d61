name,figure,value
tnr,bench_steady_from_ns,19075
tnr,bench_steady_to_ns,255762
tnr,bench_stripe_fill_cycles,1747
tnr,cell_area_um2,8209.46
tnr,core_area_um2,22803.6
tnr,die_area_um2,24155.4
tnr,excepted_endpoints,1580
tnr,exceptions,18
tnr,hold_slack_ns,0.009062
tnr,max_delays_ns,15.909
tnr,period_ns,0.909
tnr,power_mw,22.4032
tnr,setup_slack_ns,0.013495
tnr,synth_cells,49073
tnr,timed_endpoints,48204
tnr,wire_length_um,293016
