name,figure,value
tnr,bench_stripe_fill_cycles,1747
tnr,cell_area_um2,8644.48
tnr,core_area_um2,24536.4
tnr,die_area_um2,25938
tnr,excepted_endpoints,1434
tnr,exceptions,18
tnr,hold_slack_ns,-0.01449
tnr,max_delays_ns,15.909
tnr,period_ns,0.909
tnr,power_mw,23.2802
tnr,setup_slack_ns,0.027247
tnr,synth_cells,51691
tnr,timed_endpoints,48022
tnr,wire_length_um,308534
