name,figure,value
xhd_engine,bench_engine_bytes_per_cycle,2.724
xhd_engine,cell_area_um2,4317.08
xhd_engine,core_area_um2,51929.3
xhd_engine,die_area_um2,52900
xhd_engine,excepted_endpoints,1332
xhd_engine,exceptions,6
xhd_engine,hold_slack_ns,0.004087
xhd_engine,max_delays_ns,11.111
xhd_engine,period_ns,1.111
xhd_engine,power_mw,147.706
xhd_engine,setup_slack_ns,0.006239
xhd_engine,synth_cells,27205
xhd_engine,timed_endpoints,20853
xhd_engine,wire_length_um,402041
xhd_top,bench_bytes_per_cycle,14.93
xhd_top,bench_engine_bytes_per_cycle,2.585
xhd_top,cell_area_um2,5050.56
xhd_top,core_area_um2,684374
xhd_top,die_area_um2,684374
xhd_top,excepted_endpoints,636
xhd_top,exceptions,14
xhd_top,hold_slack_ns,-0.020917
xhd_top,max_delays_ns,13.611
xhd_top,period_ns,1.111
xhd_top,power_mw,896.533
xhd_top,setup_slack_ns,0.010207
xhd_top,synth_cells,19116
xhd_top,timed_endpoints,28059
xhd_top,wire_length_um,766469
