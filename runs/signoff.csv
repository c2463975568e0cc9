name,figure,value
rim_beam,bench_cycles,64873
rim_beam,bench_lags_per_kcycle,101
rim_beam,cell_area_um2,895619
rim_beam,core_area_um2,1.80967e+06
rim_beam,die_area_um2,1.82302e+06
rim_beam,excepted_endpoints,0
rim_beam,exceptions,4
rim_beam,hold_slack_ns,0.100473
rim_beam,period_ns,6.51
rim_beam,power_mw,54.4613
rim_beam,setup_slack_ns,0.682815
rim_beam,synth_cells,40329
rim_beam,timed_endpoints,32652
rim_beam,wire_length_um,2.15182e+06
rim_top,bench_cycles,259201
rim_top,bench_lags_per_kcycle,101
rim_top,bench_passthrough_cycles,3
rim_top,cell_area_um2,873171
rim_top,core_area_um2,9.28049e+06
rim_top,die_area_um2,9.32322e+06
rim_top,excepted_endpoints,26
rim_top,exceptions,9
rim_top,hold_slack_ns,0.136209
rim_top,max_delays_ns,19.53
rim_top,period_ns,6.51
rim_top,power_mw,253.291
rim_top,setup_slack_ns,1.00926
rim_top,synth_cells,30292
rim_top,timed_endpoints,33388
rim_top,wire_length_um,3.66757e+06
