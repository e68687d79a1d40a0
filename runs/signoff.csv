name,figure,value
susak_cls,bench_lanes,16
susak_cls,bench_window_cycles,189
susak_cls,cell_area_um2,744436
susak_cls,core_area_um2,1.94442e+06
susak_cls,die_area_um2,2.00518e+06
susak_cls,excepted_endpoints,4396
susak_cls,exceptions,20
susak_cls,hold_slack_ns,0.042567
susak_cls,max_delays_ns,47.27
susak_cls,period_ns,7.27
susak_cls,power_mw,9.1175
susak_cls,setup_slack_ns,0.08121
susak_cls,synth_cells,34815
susak_cls,timed_endpoints,26179
susak_cls,window_lane_cycles,3024
susak_cls,wire_length_um,2.76285e+06
