name,figure,value
ddm_band,bench_drain_cycles,102
ddm_band,bench_map_cycles,8000
ddm_band,cell_area_um2,631007
ddm_band,core_area_um2,1.74901e+06
ddm_band,die_area_um2,1.7887e+06
ddm_band,excepted_endpoints,4
ddm_band,exceptions,6
ddm_band,hold_slack_ns,0.063631
ddm_band,max_delays_ns,4.8
ddm_band,period_ns,9.708
ddm_band,power_mw,23.3271
ddm_band,setup_slack_ns,-0.026096
ddm_band,synth_cells,32776
ddm_band,timed_endpoints,21540
ddm_band,wire_length_um,1.81299e+06
ddm_band-eco,bench_drain_cycles,102
ddm_band-eco,bench_map_cycles,8000
ddm_band-eco,cell_area_um2,631050
ddm_band-eco,core_area_um2,1.74901e+06
ddm_band-eco,die_area_um2,1.7887e+06
ddm_band-eco,excepted_endpoints,4
ddm_band-eco,exceptions,6
ddm_band-eco,hold_slack_ns,0.063552
ddm_band-eco,max_delays_ns,4.8
ddm_band-eco,period_ns,9.708
ddm_band-eco,power_mw,23.3271
ddm_band-eco,setup_slack_ns,0.194424
ddm_band-eco,synth_cells,32776
ddm_band-eco,timed_endpoints,21540
ddm_band-eco,wire_length_um,1.81302e+06
phrae_ddm,bench_drain_cycles,102
phrae_ddm,bench_map_cycles,8000
phrae_ddm,cell_area_um2,973487
phrae_ddm,core_area_um2,1.3029e+07
phrae_ddm,die_area_um2,1.8842e+07
phrae_ddm,excepted_endpoints,729
phrae_ddm,exceptions,21
phrae_ddm,hold_slack_ns,-0.469802
phrae_ddm,max_delays_ns,9.708
phrae_ddm,period_ns,9.708
phrae_ddm,power_mw,128.283
phrae_ddm,setup_slack_ns,-0.940874
phrae_ddm,synth_cells,41965
phrae_ddm,timed_endpoints,32686
phrae_ddm,wire_length_um,5.96148e+06
phrae_ddm-eco,bench_drain_cycles,102
phrae_ddm-eco,bench_map_cycles,8000
phrae_ddm-eco,cell_area_um2,978363
phrae_ddm-eco,core_area_um2,1.3029e+07
phrae_ddm-eco,die_area_um2,1.8842e+07
phrae_ddm-eco,excepted_endpoints,693
phrae_ddm-eco,exceptions,21
phrae_ddm-eco,hold_slack_ns,-0.460561
phrae_ddm-eco,max_delays_ns,9.708
phrae_ddm-eco,period_ns,9.708
phrae_ddm-eco,power_mw,128.768
phrae_ddm-eco,setup_slack_ns,-0.924295
phrae_ddm-eco,synth_cells,41965
phrae_ddm-eco,timed_endpoints,32654
phrae_ddm-eco,wire_length_um,6.0501e+06
