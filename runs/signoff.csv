name,figure,value
gianyar_efc,bench_pair_updates_per_kcycle,8000
gianyar_efc,bench_round_change_cycles,3
gianyar_efc,cell_area_um2,483370
gianyar_efc,core_area_um2,3.76169e+06
gianyar_efc,die_area_um2,3.84377e+06
gianyar_efc,excepted_endpoints,3316
gianyar_efc,exceptions,16
gianyar_efc,hold_slack_ns,0.059986
gianyar_efc,max_delays_ns,10
gianyar_efc,period_ns,13.333
gianyar_efc,power_mw,114.727
gianyar_efc,setup_slack_ns,-0.459284
gianyar_efc,synth_cells,49228
gianyar_efc,timed_endpoints,38392
gianyar_efc,wire_length_um,2.21371e+06
