name,figure,value
alvinella_lnc,bench_cycles,37211
alvinella_lnc,bench_in_samples_per_cycle,2
alvinella_lnc,bench_out_samples_per_cycle,1
alvinella_lnc,bench_workload_from_ns,27786.1
alvinella_lnc,bench_workload_to_ns,33019.9
alvinella_lnc,cell_area_um2,9162.32
alvinella_lnc,core_area_um2,32190.3
alvinella_lnc,die_area_um2,33790.8
alvinella_lnc,excepted_endpoints,994
alvinella_lnc,exceptions,22
alvinella_lnc,hold_slack_ns,0.006335
alvinella_lnc,max_delays_ns,6.7778
alvinella_lnc,period_ns,0.8889
alvinella_lnc,power_mw,63.1915
alvinella_lnc,setup_slack_ns,0.002882
alvinella_lnc,synth_cells,66747
alvinella_lnc,timed_endpoints,37990
alvinella_lnc,wire_length_um,384973
alvinella_lnc_hold_on_rail,bench_cycles,37211
alvinella_lnc_hold_on_rail,bench_in_samples_per_cycle,2
alvinella_lnc_hold_on_rail,bench_out_samples_per_cycle,1
alvinella_lnc_hold_on_rail,bench_workload_from_ns,27786.1
alvinella_lnc_hold_on_rail,bench_workload_to_ns,33019.9
alvinella_lnc_hold_on_rail,cell_area_um2,9327.19
alvinella_lnc_hold_on_rail,core_area_um2,32190.3
alvinella_lnc_hold_on_rail,die_area_um2,33790.8
alvinella_lnc_hold_on_rail,excepted_endpoints,994
alvinella_lnc_hold_on_rail,exceptions,22
alvinella_lnc_hold_on_rail,hold_slack_ns,0.002207
alvinella_lnc_hold_on_rail,max_delays_ns,6.7778
alvinella_lnc_hold_on_rail,period_ns,0.8889
alvinella_lnc_hold_on_rail,power_mw,63.5544
alvinella_lnc_hold_on_rail,setup_slack_ns,0.006036
alvinella_lnc_hold_on_rail,synth_cells,66550
alvinella_lnc_hold_on_rail,timed_endpoints,38512
alvinella_lnc_hold_on_rail,wire_length_um,391595
alvinella_lnc_rail_flags,bench_cycles,37211
alvinella_lnc_rail_flags,bench_in_samples_per_cycle,2
alvinella_lnc_rail_flags,bench_out_samples_per_cycle,1
alvinella_lnc_rail_flags,bench_workload_from_ns,27786.1
alvinella_lnc_rail_flags,bench_workload_to_ns,33019.9
alvinella_lnc_rail_flags,cell_area_um2,9166.08
alvinella_lnc_rail_flags,core_area_um2,32190.3
alvinella_lnc_rail_flags,die_area_um2,33790.8
alvinella_lnc_rail_flags,excepted_endpoints,994
alvinella_lnc_rail_flags,exceptions,22
alvinella_lnc_rail_flags,hold_slack_ns,0.005613
alvinella_lnc_rail_flags,max_delays_ns,6.7778
alvinella_lnc_rail_flags,period_ns,0.8889
alvinella_lnc_rail_flags,power_mw,63.2051
alvinella_lnc_rail_flags,setup_slack_ns,0.000592
alvinella_lnc_rail_flags,synth_cells,66681
alvinella_lnc_rail_flags,timed_endpoints,38000
alvinella_lnc_rail_flags,wire_length_um,386427
alvinella_lnc_restart_mask,bench_cycles,37211
alvinella_lnc_restart_mask,bench_in_samples_per_cycle,2
alvinella_lnc_restart_mask,bench_out_samples_per_cycle,1
alvinella_lnc_restart_mask,bench_workload_from_ns,27786.1
alvinella_lnc_restart_mask,bench_workload_to_ns,33019.9
alvinella_lnc_restart_mask,cell_area_um2,9327.19
alvinella_lnc_restart_mask,core_area_um2,32190.3
alvinella_lnc_restart_mask,die_area_um2,33790.8
alvinella_lnc_restart_mask,excepted_endpoints,1018
alvinella_lnc_restart_mask,exceptions,26
alvinella_lnc_restart_mask,hold_slack_ns,0.002207
alvinella_lnc_restart_mask,max_delays_ns,7.4778
alvinella_lnc_restart_mask,period_ns,0.8889
alvinella_lnc_restart_mask,power_mw,63.554
alvinella_lnc_restart_mask,setup_slack_ns,0.006036
alvinella_lnc_restart_mask,synth_cells,66550
alvinella_lnc_restart_mask,timed_endpoints,38530
alvinella_lnc_restart_mask,wire_length_um,391814
alvinella_lnc_spares,bench_cycles,37211
alvinella_lnc_spares,bench_in_samples_per_cycle,2
alvinella_lnc_spares,bench_out_samples_per_cycle,1
alvinella_lnc_spares,bench_workload_from_ns,27786.1
alvinella_lnc_spares,bench_workload_to_ns,33019.9
alvinella_lnc_spares,cell_area_um2,9327.19
alvinella_lnc_spares,core_area_um2,32190.3
alvinella_lnc_spares,die_area_um2,33790.8
alvinella_lnc_spares,excepted_endpoints,994
alvinella_lnc_spares,exceptions,22
alvinella_lnc_spares,hold_slack_ns,0.002207
alvinella_lnc_spares,max_delays_ns,6.7778
alvinella_lnc_spares,period_ns,0.8889
alvinella_lnc_spares,power_mw,63.554
alvinella_lnc_spares,setup_slack_ns,0.006033
alvinella_lnc_spares,synth_cells,66681
alvinella_lnc_spares,timed_endpoints,38510
alvinella_lnc_spares,wire_length_um,391428
