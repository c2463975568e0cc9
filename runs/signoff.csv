name,figure,value
rim_beam,bench_cycles,64873
rim_beam,bench_lags_per_kcycle,101
rim_beam,cell_area_um2,895782
rim_beam,core_area_um2,1.68218e+06
rim_beam,die_area_um2,1.72246e+06
rim_beam,excepted_endpoints,0
rim_beam,exceptions,4
rim_beam,hold_slack_ns,0.132107
rim_beam,period_ns,6.51
rim_beam,power_mw,54.4014
rim_beam,setup_slack_ns,0.174407
rim_beam,synth_cells,40427
rim_beam,timed_endpoints,32652
rim_beam,wire_length_um,2.15812e+06
