name,figure,value
gowanda_rfc,bench_latency_max_ns,438.7
gowanda_rfc,bench_updates_per_us,42.504
gowanda_rfc,cell_area_um2,601907
gowanda_rfc,core_area_um2,3.43512e+06
gowanda_rfc,die_area_um2,3.58355e+06
gowanda_rfc,excepted_endpoints,686
gowanda_rfc,exceptions,18
gowanda_rfc,hold_slack_ns,0.023169
gowanda_rfc,max_delays_ns,25.917
gowanda_rfc,period_ns,11.764
gowanda_rfc,power_mw,34.6582
gowanda_rfc,setup_slack_ns,1.43001
gowanda_rfc,synth_cells,24233
gowanda_rfc,timed_endpoints,25756
gowanda_rfc,wire_length_um,1.99518e+06
