name,figure,value
kemenche_gdm,bench_cycles,39862
kemenche_gdm,bench_drain_words_per_kcycle,1000
kemenche_gdm,bench_lost_packets,0
kemenche_gdm,bench_resize_cycles,30468
kemenche_gdm,cell_area_um2,9000.98
kemenche_gdm,core_area_um2,39994
kemenche_gdm,die_area_um2,40880.3
kemenche_gdm,excepted_endpoints,584
kemenche_gdm,exceptions,31
kemenche_gdm,hold_slack_ns,0.010814
kemenche_gdm,max_delays_ns,0.7
kemenche_gdm,period_ns,0.8888
kemenche_gdm,power_mw,111.505
kemenche_gdm,setup_slack_ns,0.087623
kemenche_gdm,synth_cells,46914
kemenche_gdm,timed_endpoints,55920
kemenche_gdm,wire_length_um,476463
kemenche_gdm_eco,bench_cycles,39862
kemenche_gdm_eco,bench_drain_words_per_kcycle,1000
kemenche_gdm_eco,bench_lost_packets,0
kemenche_gdm_eco,bench_resize_cycles,30468
kemenche_gdm_eco,cell_area_um2,9000.98
kemenche_gdm_eco,core_area_um2,39994
kemenche_gdm_eco,die_area_um2,40880.3
kemenche_gdm_eco,excepted_endpoints,584
kemenche_gdm_eco,exceptions,31
kemenche_gdm_eco,hold_slack_ns,0.010814
kemenche_gdm_eco,max_delays_ns,0.7
kemenche_gdm_eco,period_ns,0.8888
kemenche_gdm_eco,power_mw,111.505
kemenche_gdm_eco,setup_slack_ns,0.087623
kemenche_gdm_eco,synth_cells,46818
kemenche_gdm_eco,timed_endpoints,55920
kemenche_gdm_eco,wire_length_um,476484
