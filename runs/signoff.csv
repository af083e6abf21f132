name,figure,value
ddm_band,bench_drain_cycles,102
ddm_band,bench_map_cycles,8000
ddm_band,cell_area_um2,627400
ddm_band,core_area_um2,1.6617e+06
ddm_band,die_area_um2,1.70172e+06
ddm_band,excepted_endpoints,4
ddm_band,exceptions,6
ddm_band,hold_slack_ns,0.086707
ddm_band,max_delays_ns,4.8
ddm_band,period_ns,9.708
ddm_band,power_mw,23.1069
ddm_band,setup_slack_ns,0.117005
ddm_band,synth_cells,32414
ddm_band,timed_endpoints,21336
ddm_band,wire_length_um,1.77972e+06
