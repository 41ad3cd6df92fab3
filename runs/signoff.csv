name,figure,value
gianyar_efc,bench_pair_updates_per_kcycle,8000
gianyar_efc,bench_round_change_cycles,3
gianyar_efc,cell_area_um2,479546
gianyar_efc,core_area_um2,3.76169e+06
gianyar_efc,die_area_um2,3.84377e+06
gianyar_efc,excepted_endpoints,3288
gianyar_efc,exceptions,16
gianyar_efc,hold_slack_ns,0.05114
gianyar_efc,max_delays_ns,10
gianyar_efc,period_ns,13.333
gianyar_efc,power_mw,114.39
gianyar_efc,setup_slack_ns,0.205986
gianyar_efc,synth_cells,49228
gianyar_efc,timed_endpoints,38506
gianyar_efc,wire_length_um,2.27777e+06
gianyar_efc_eco,bench_pair_updates_per_kcycle,8000
gianyar_efc_eco,bench_round_change_cycles,3
gianyar_efc_eco,cell_area_um2,480452
gianyar_efc_eco,core_area_um2,3.76169e+06
gianyar_efc_eco,die_area_um2,3.84377e+06
gianyar_efc_eco,excepted_endpoints,3288
gianyar_efc_eco,exceptions,16
gianyar_efc_eco,hold_slack_ns,0.050226
gianyar_efc_eco,max_delays_ns,10
gianyar_efc_eco,period_ns,13.333
gianyar_efc_eco,power_mw,114.433
gianyar_efc_eco,setup_slack_ns,0.18407
gianyar_efc_eco,synth_cells,49259
gianyar_efc_eco,timed_endpoints,38538
gianyar_efc_eco,wire_length_um,2.29025e+06
