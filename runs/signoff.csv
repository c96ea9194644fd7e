name,figure,value
gowanda_rfc,bench_latency_max_ns,368
gowanda_rfc,bench_updates_per_us,63.7538
gowanda_rfc,cell_area_um2,625378
gowanda_rfc,core_area_um2,3.45462e+06
gowanda_rfc,die_area_um2,3.60347e+06
gowanda_rfc,excepted_endpoints,686
gowanda_rfc,exceptions,18
gowanda_rfc,hold_slack_ns,0.050019
gowanda_rfc,max_delays_ns,25.917
gowanda_rfc,period_ns,11.764
gowanda_rfc,power_mw,22.1299
gowanda_rfc,setup_slack_ns,0.186215
gowanda_rfc,synth_cells,29610
gowanda_rfc,timed_endpoints,22011
gowanda_rfc,wire_length_um,2.53743e+06
