name,figure,value
kemenche_gdm,bench_cycles,41506
kemenche_gdm,bench_drain_words_per_kcycle,1000
kemenche_gdm,bench_lost_packets,0
kemenche_gdm,bench_resize_cycles,30173
kemenche_gdm,cell_area_um2,8923
kemenche_gdm,core_area_um2,39994
kemenche_gdm,die_area_um2,40880.3
kemenche_gdm,excepted_endpoints,584
kemenche_gdm,exceptions,31
kemenche_gdm,hold_slack_ns,0.011237
kemenche_gdm,max_delays_ns,0.7
kemenche_gdm,period_ns,0.8888
kemenche_gdm,power_mw,71.903
kemenche_gdm,setup_slack_ns,0.116239
kemenche_gdm,synth_cells,44453
kemenche_gdm,timed_endpoints,56638
kemenche_gdm,wire_length_um,459668
kemenche_gdm_1g25,bench_cycles,44660
kemenche_gdm_1g25,bench_drain_words_per_kcycle,1000
kemenche_gdm_1g25,bench_lost_packets,0
kemenche_gdm_1g25,bench_resize_cycles,33522
kemenche_gdm_1g25,cell_area_um2,8923
kemenche_gdm_1g25,core_area_um2,39994
kemenche_gdm_1g25,die_area_um2,40880.3
kemenche_gdm_1g25,excepted_endpoints,584
kemenche_gdm_1g25,exceptions,31
kemenche_gdm_1g25,hold_slack_ns,0.011237
kemenche_gdm_1g25,max_delays_ns,0.7
kemenche_gdm_1g25,period_ns,0.8
kemenche_gdm_1g25,power_mw,77.8569
kemenche_gdm_1g25,setup_slack_ns,0.030139
kemenche_gdm_1g25,synth_cells,44453
kemenche_gdm_1g25,timed_endpoints,56638
kemenche_gdm_1g25,wire_length_um,459668
