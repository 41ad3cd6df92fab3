name,figure,value
gianyar_efc,bench_pair_updates_per_kcycle,8000
gianyar_efc,bench_round_change_cycles,3
gianyar_efc,cell_area_um2,475316
gianyar_efc,core_area_um2,4.27133e+06
gianyar_efc,die_area_um2,4.35864e+06
gianyar_efc,excepted_endpoints,3292
gianyar_efc,exceptions,16
gianyar_efc,hold_slack_ns,0.015953
gianyar_efc,max_delays_ns,10
gianyar_efc,period_ns,13.333
gianyar_efc,power_mw,115.756
gianyar_efc,setup_slack_ns,0.326695
gianyar_efc,synth_cells,49228
gianyar_efc,timed_endpoints,38380
gianyar_efc,wire_length_um,2.26964e+06
