name,figure,value
gowanda_rfc-100,bench_latency_max_ns,325.5
gowanda_rfc-100,bench_updates_per_us,70.6564
gowanda_rfc-100,cell_area_um2,656346
gowanda_rfc-100,core_area_um2,3.45462e+06
gowanda_rfc-100,die_area_um2,3.60347e+06
gowanda_rfc-100,excepted_endpoints,708
gowanda_rfc-100,exceptions,18
gowanda_rfc-100,hold_slack_ns,0.076509
gowanda_rfc-100,max_delays_ns,24.153
gowanda_rfc-100,period_ns,10
gowanda_rfc-100,power_mw,24.3545
gowanda_rfc-100,setup_slack_ns,0.043814
gowanda_rfc-100,synth_cells,30066
gowanda_rfc-100,timed_endpoints,23328
gowanda_rfc-100,wire_length_um,2.63986e+06
gowanda_rfc-85,bench_latency_max_ns,368
gowanda_rfc-85,bench_updates_per_us,63.7538
gowanda_rfc-85,cell_area_um2,656346
gowanda_rfc-85,core_area_um2,3.45462e+06
gowanda_rfc-85,die_area_um2,3.60347e+06
gowanda_rfc-85,excepted_endpoints,708
gowanda_rfc-85,exceptions,18
gowanda_rfc-85,hold_slack_ns,0.076509
gowanda_rfc-85,max_delays_ns,25.917
gowanda_rfc-85,period_ns,11.764
gowanda_rfc-85,power_mw,23.3374
gowanda_rfc-85,setup_slack_ns,1.80781
gowanda_rfc-85,synth_cells,30066
gowanda_rfc-85,timed_endpoints,23328
gowanda_rfc-85,wire_length_um,2.63986e+06
