name,figure,value
ulp_port,bench_port_busy_pct,100
ulp_port,cell_area_um2,3749.98
ulp_port,core_area_um2,6937.16
ulp_port,die_area_um2,7301.78
ulp_port,excepted_endpoints,364
ulp_port,exceptions,36
ulp_port,hold_slack_ns,0.011671
ulp_port,max_delays_ns,1
ulp_port,period_ns,1
ulp_port,power_mw,9.19287
ulp_port,setup_slack_ns,0.107271
ulp_port,synth_cells,18499
ulp_port,timed_endpoints,24528
ulp_port,wire_length_um,134127
ulp_top,bench_port_busy_pct,100
ulp_top,cell_area_um2,9419.51
ulp_top,core_area_um2,83590.4
ulp_top,die_area_um2,84939.6
ulp_top,excepted_endpoints,388
ulp_top,exceptions,20
ulp_top,hold_slack_ns,0.0118
ulp_top,max_delays_ns,1
ulp_top,period_ns,1
ulp_top,power_mw,199.249
ulp_top,setup_slack_ns,0.063268
ulp_top,synth_cells,43930
ulp_top,timed_endpoints,63900
ulp_top,wire_length_um,1.27769e+06
