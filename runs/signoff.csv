name,figure,value
ibuf,bench_admission_overload_rate_permille,1000
ibuf,bench_alternating_grants,60
ibuf,bench_bypass_latency_ps,9372
ibuf,bench_case_store_burst_three_rate_permille,1000
ibuf,bench_case_store_dense_readable_rate_permille,1000
ibuf,bench_case_store_free_deep_port0_alone_permille,1000
ibuf,bench_case_store_free_deep_rate_permille,1000
ibuf,bench_case_store_free_line_one_entry_port0_alone_permille,1000
ibuf,bench_case_store_free_line_one_entry_rate_permille,1000
ibuf,bench_case_store_free_one_entry_port0_alone_permille,1000
ibuf,bench_case_store_free_one_entry_rate_permille,1000
ibuf,bench_case_store_free_three_slots_port0_alone_permille,1000
ibuf,bench_case_store_free_three_slots_rate_permille,1000
ibuf,bench_case_store_line_credit_six_rate_permille,1000
ibuf,bench_case_store_line_early_force_rate_permille,1000
ibuf,bench_case_store_line_no_extra_rate_permille,1000
ibuf,bench_case_store_line_one_extra_from_beat_rate_permille,1000
ibuf,bench_case_store_line_one_extra_rate_permille,1000
ibuf,bench_case_store_line_two_extra_early_force_rate_permille,1000
ibuf,bench_case_store_plan_stored_rate_permille,1000
ibuf,bench_config_transfer_cut_max_cycles,45
ibuf,bench_config_transfer_cut_min_cycles,42
ibuf,bench_config_transfer_frames,4608
ibuf,bench_config_transfer_window_cycles,12
ibuf,bench_config_transfers,192
ibuf,bench_core_ready_after_release_ns,49
ibuf,bench_cycles,7398
ibuf,bench_drain_alone_long_rate_permille,1000
ibuf,bench_drain_alone_rate_permille,1000
ibuf,bench_drain_alone_short_rate_permille,1000
ibuf,bench_fill_changes_per_1000,2.5
ibuf,bench_forced_writes_1518_cycles,492
ibuf,bench_forced_writes_65_cycles,567
ibuf,bench_four_stored_short_rate_permille,1000
ibuf,bench_idle_end_ns,2939
ibuf,bench_idle_start_ns,939
ibuf,bench_latency_phases_covered,15
ibuf,bench_limit_occupancy,233
ibuf,bench_output_rate_permille,1000
ibuf,bench_output_rate_window_cycles,3766
ibuf,bench_peak_backlog_port0,243
ibuf,bench_peak_backlog_port1,239
ibuf,bench_peak_backlog_port2,240
ibuf,bench_peak_backlog_port3,242
ibuf,bench_peak_occupancy,232
ibuf,bench_pending_pause_idle_cycles,3
ibuf,bench_stored_mid_frame,8
ibuf,bench_stored_rate_permille,1000
ibuf,bench_three_stored_128_rate_permille,1000
ibuf,bench_three_stored_129_rate_permille,1000
ibuf,bench_three_stored_1518_rate_permille,1000
ibuf,bench_three_stored_256_rate_permille,1000
ibuf,bench_three_stored_64_rate_permille,1000
ibuf,bench_three_stored_65_rate_permille,1000
ibuf,bench_three_stored_72_rate_permille,1000
ibuf,bench_three_stored_79_rate_permille,1000
ibuf,bench_three_stored_80_rate_permille,1000
ibuf,bench_three_stored_96_rate_permille,1000
ibuf,bench_three_stored_97_rate_permille,1000
ibuf,bench_three_stored_mix_rate_permille,1000
ibuf,bench_three_stored_mix_short_rate_permille,1000
ibuf,bench_two_stored_128_rate_permille,1000
ibuf,bench_two_stored_129_rate_permille,1000
ibuf,bench_two_stored_1518_rate_permille,1000
ibuf,bench_two_stored_256_rate_permille,1000
ibuf,bench_two_stored_64_rate_permille,1000
ibuf,bench_two_stored_65_rate_permille,1000
ibuf,bench_two_stored_72_rate_permille,1000
ibuf,bench_two_stored_79_rate_permille,1000
ibuf,bench_two_stored_80_rate_permille,1000
ibuf,bench_two_stored_96_rate_permille,1000
ibuf,bench_two_stored_97_rate_permille,1000
ibuf,bench_two_stored_mix_rate_permille,1000
ibuf,bench_two_stored_mix_short_rate_permille,1000
ibuf,bench_workload_rate_permille,1000
ibuf,cell_area_um2,14565.6
ibuf,core_area_um2,78529
ibuf,die_area_um2,79730.4
ibuf,excepted_endpoints,912
ibuf,exceptions,12
ibuf,hold_slack_ns,0.004943
ibuf,max_delays_ns,2.8
ibuf,period_ns,0.8
ibuf,power_mw,212.491
ibuf,setup_slack_ns,0.008808
ibuf,synth_cells,55609
ibuf,timed_endpoints,106378
ibuf,wire_length_um,1.57495e+06
ibuf_eco,bench_admission_overload_rate_permille,1000
ibuf_eco,bench_alternating_grants,60
ibuf_eco,bench_bypass_latency_ps,10840
ibuf_eco,bench_case_store_burst_three_rate_permille,1000
ibuf_eco,bench_case_store_dense_readable_rate_permille,1000
ibuf_eco,bench_case_store_free_deep_port0_alone_permille,968
ibuf_eco,bench_case_store_free_deep_rate_permille,1000
ibuf_eco,bench_case_store_free_line_one_entry_port0_alone_permille,994
ibuf_eco,bench_case_store_free_line_one_entry_rate_permille,1000
ibuf_eco,bench_case_store_free_one_entry_port0_alone_permille,1000
ibuf_eco,bench_case_store_free_one_entry_rate_permille,1000
ibuf_eco,bench_case_store_free_three_slots_port0_alone_permille,994
ibuf_eco,bench_case_store_free_three_slots_rate_permille,1000
ibuf_eco,bench_case_store_line_credit_six_rate_permille,1000
ibuf_eco,bench_case_store_line_early_force_rate_permille,1000
ibuf_eco,bench_case_store_line_no_extra_rate_permille,1000
ibuf_eco,bench_case_store_line_one_extra_from_beat_rate_permille,1000
ibuf_eco,bench_case_store_line_one_extra_rate_permille,1000
ibuf_eco,bench_case_store_line_two_extra_early_force_rate_permille,1000
ibuf_eco,bench_case_store_plan_stored_rate_permille,1000
ibuf_eco,bench_config_transfer_cut_max_cycles,36
ibuf_eco,bench_config_transfer_cut_min_cycles,34
ibuf_eco,bench_config_transfer_frames,3456
ibuf_eco,bench_config_transfer_window_cycles,11
ibuf_eco,bench_config_transfers,144
ibuf_eco,bench_core_ready_after_release_ns,49
ibuf_eco,bench_cycles,6119
ibuf_eco,bench_drain_alone_long_rate_permille,1000
ibuf_eco,bench_drain_alone_rate_permille,1000
ibuf_eco,bench_drain_alone_short_rate_permille,1000
ibuf_eco,bench_fill_changes_per_1000,5.7
ibuf_eco,bench_forced_writes_1518_cycles,912
ibuf_eco,bench_forced_writes_65_cycles,962
ibuf_eco,bench_four_stored_short_rate_permille,1000
ibuf_eco,bench_idle_end_ns,2939
ibuf_eco,bench_idle_start_ns,939
ibuf_eco,bench_latency_phases_covered,25
ibuf_eco,bench_limit_occupancy,238
ibuf_eco,bench_output_rate_permille,1000
ibuf_eco,bench_output_rate_window_cycles,3023
ibuf_eco,bench_peak_backlog_port0,245
ibuf_eco,bench_peak_backlog_port1,244
ibuf_eco,bench_peak_backlog_port2,243
ibuf_eco,bench_peak_backlog_port3,245
ibuf_eco,bench_peak_occupancy,237
ibuf_eco,bench_pending_pause_idle_cycles,3
ibuf_eco,bench_stored_mid_frame,8
ibuf_eco,bench_stored_rate_permille,1000
ibuf_eco,bench_three_stored_128_rate_permille,1000
ibuf_eco,bench_three_stored_129_rate_permille,1000
ibuf_eco,bench_three_stored_1518_rate_permille,1000
ibuf_eco,bench_three_stored_256_rate_permille,1000
ibuf_eco,bench_three_stored_64_rate_permille,1000
ibuf_eco,bench_three_stored_65_rate_permille,1000
ibuf_eco,bench_three_stored_72_rate_permille,1000
ibuf_eco,bench_three_stored_79_rate_permille,1000
ibuf_eco,bench_three_stored_80_rate_permille,1000
ibuf_eco,bench_three_stored_96_rate_permille,1000
ibuf_eco,bench_three_stored_97_rate_permille,1000
ibuf_eco,bench_three_stored_mix_rate_permille,1000
ibuf_eco,bench_three_stored_mix_short_rate_permille,1000
ibuf_eco,bench_two_stored_128_rate_permille,1000
ibuf_eco,bench_two_stored_129_rate_permille,1000
ibuf_eco,bench_two_stored_1518_rate_permille,1000
ibuf_eco,bench_two_stored_256_rate_permille,1000
ibuf_eco,bench_two_stored_64_rate_permille,1000
ibuf_eco,bench_two_stored_65_rate_permille,1000
ibuf_eco,bench_two_stored_72_rate_permille,1000
ibuf_eco,bench_two_stored_79_rate_permille,1000
ibuf_eco,bench_two_stored_80_rate_permille,1000
ibuf_eco,bench_two_stored_96_rate_permille,1000
ibuf_eco,bench_two_stored_97_rate_permille,1000
ibuf_eco,bench_two_stored_mix_rate_permille,1000
ibuf_eco,bench_two_stored_mix_short_rate_permille,1000
ibuf_eco,bench_workload_rate_permille,1000
ibuf_eco,cell_area_um2,14323.8
ibuf_eco,core_area_um2,78529
ibuf_eco,die_area_um2,79730.4
ibuf_eco,excepted_endpoints,920
ibuf_eco,exceptions,12
ibuf_eco,hold_slack_ns,0.004987
ibuf_eco,max_delays_ns,3.5
ibuf_eco,period_ns,1
ibuf_eco,power_mw,171.674
ibuf_eco,setup_slack_ns,0.090421
ibuf_eco,synth_cells,55302
ibuf_eco,timed_endpoints,106070
ibuf_eco,wire_length_um,1.54626e+06
ibuf_port,bench_admission_overload_rate_permille,1000
ibuf_port,bench_alternating_grants,60
ibuf_port,bench_bypass_latency_ps,9372
ibuf_port,bench_case_store_burst_three_rate_permille,1000
ibuf_port,bench_case_store_dense_readable_rate_permille,1000
ibuf_port,bench_case_store_free_deep_port0_alone_permille,1000
ibuf_port,bench_case_store_free_deep_rate_permille,1000
ibuf_port,bench_case_store_free_line_one_entry_port0_alone_permille,1000
ibuf_port,bench_case_store_free_line_one_entry_rate_permille,1000
ibuf_port,bench_case_store_free_one_entry_port0_alone_permille,1000
ibuf_port,bench_case_store_free_one_entry_rate_permille,1000
ibuf_port,bench_case_store_free_three_slots_port0_alone_permille,1000
ibuf_port,bench_case_store_free_three_slots_rate_permille,1000
ibuf_port,bench_case_store_line_credit_six_rate_permille,1000
ibuf_port,bench_case_store_line_early_force_rate_permille,1000
ibuf_port,bench_case_store_line_no_extra_rate_permille,1000
ibuf_port,bench_case_store_line_one_extra_from_beat_rate_permille,1000
ibuf_port,bench_case_store_line_one_extra_rate_permille,1000
ibuf_port,bench_case_store_line_two_extra_early_force_rate_permille,1000
ibuf_port,bench_case_store_plan_stored_rate_permille,1000
ibuf_port,bench_config_transfer_cut_max_cycles,45
ibuf_port,bench_config_transfer_cut_min_cycles,42
ibuf_port,bench_config_transfer_frames,4608
ibuf_port,bench_config_transfer_window_cycles,12
ibuf_port,bench_config_transfers,192
ibuf_port,bench_core_ready_after_release_ns,49
ibuf_port,bench_cycles,7398
ibuf_port,bench_drain_alone_long_rate_permille,1000
ibuf_port,bench_drain_alone_rate_permille,1000
ibuf_port,bench_drain_alone_short_rate_permille,1000
ibuf_port,bench_fill_changes_per_1000,2.5
ibuf_port,bench_forced_writes_1518_cycles,492
ibuf_port,bench_forced_writes_65_cycles,567
ibuf_port,bench_four_stored_short_rate_permille,1000
ibuf_port,bench_idle_end_ns,2939
ibuf_port,bench_idle_start_ns,939
ibuf_port,bench_latency_phases_covered,15
ibuf_port,bench_limit_occupancy,233
ibuf_port,bench_output_rate_permille,1000
ibuf_port,bench_output_rate_window_cycles,3766
ibuf_port,bench_peak_backlog_port0,243
ibuf_port,bench_peak_backlog_port1,239
ibuf_port,bench_peak_backlog_port2,240
ibuf_port,bench_peak_backlog_port3,242
ibuf_port,bench_peak_occupancy,232
ibuf_port,bench_pending_pause_idle_cycles,3
ibuf_port,bench_stored_mid_frame,8
ibuf_port,bench_stored_rate_permille,1000
ibuf_port,bench_three_stored_128_rate_permille,1000
ibuf_port,bench_three_stored_129_rate_permille,1000
ibuf_port,bench_three_stored_1518_rate_permille,1000
ibuf_port,bench_three_stored_256_rate_permille,1000
ibuf_port,bench_three_stored_64_rate_permille,1000
ibuf_port,bench_three_stored_65_rate_permille,1000
ibuf_port,bench_three_stored_72_rate_permille,1000
ibuf_port,bench_three_stored_79_rate_permille,1000
ibuf_port,bench_three_stored_80_rate_permille,1000
ibuf_port,bench_three_stored_96_rate_permille,1000
ibuf_port,bench_three_stored_97_rate_permille,1000
ibuf_port,bench_three_stored_mix_rate_permille,1000
ibuf_port,bench_three_stored_mix_short_rate_permille,1000
ibuf_port,bench_two_stored_128_rate_permille,1000
ibuf_port,bench_two_stored_129_rate_permille,1000
ibuf_port,bench_two_stored_1518_rate_permille,1000
ibuf_port,bench_two_stored_256_rate_permille,1000
ibuf_port,bench_two_stored_64_rate_permille,1000
ibuf_port,bench_two_stored_65_rate_permille,1000
ibuf_port,bench_two_stored_72_rate_permille,1000
ibuf_port,bench_two_stored_79_rate_permille,1000
ibuf_port,bench_two_stored_80_rate_permille,1000
ibuf_port,bench_two_stored_96_rate_permille,1000
ibuf_port,bench_two_stored_97_rate_permille,1000
ibuf_port,bench_two_stored_mix_rate_permille,1000
ibuf_port,bench_two_stored_mix_short_rate_permille,1000
ibuf_port,bench_workload_rate_permille,1000
ibuf_port,cell_area_um2,1925.42
ibuf_port,core_area_um2,2501.93
ibuf_port,die_area_um2,2718.3
ibuf_port,excepted_endpoints,2292
ibuf_port,exceptions,12
ibuf_port,hold_slack_ns,0.011436
ibuf_port,max_delays_ns,1.2
ibuf_port,period_ns,0.8
ibuf_port,power_mw,1.83425
ibuf_port,setup_slack_ns,0.038467
ibuf_port,synth_cells,7184
ibuf_port,timed_endpoints,16456
ibuf_port,wire_length_um,48988.2
ibuf_port_eco,bench_admission_overload_rate_permille,1000
ibuf_port_eco,bench_alternating_grants,60
ibuf_port_eco,bench_bypass_latency_ps,10840
ibuf_port_eco,bench_case_store_burst_three_rate_permille,1000
ibuf_port_eco,bench_case_store_dense_readable_rate_permille,1000
ibuf_port_eco,bench_case_store_free_deep_port0_alone_permille,968
ibuf_port_eco,bench_case_store_free_deep_rate_permille,1000
ibuf_port_eco,bench_case_store_free_line_one_entry_port0_alone_permille,994
ibuf_port_eco,bench_case_store_free_line_one_entry_rate_permille,1000
ibuf_port_eco,bench_case_store_free_one_entry_port0_alone_permille,1000
ibuf_port_eco,bench_case_store_free_one_entry_rate_permille,1000
ibuf_port_eco,bench_case_store_free_three_slots_port0_alone_permille,994
ibuf_port_eco,bench_case_store_free_three_slots_rate_permille,1000
ibuf_port_eco,bench_case_store_line_credit_six_rate_permille,1000
ibuf_port_eco,bench_case_store_line_early_force_rate_permille,1000
ibuf_port_eco,bench_case_store_line_no_extra_rate_permille,1000
ibuf_port_eco,bench_case_store_line_one_extra_from_beat_rate_permille,1000
ibuf_port_eco,bench_case_store_line_one_extra_rate_permille,1000
ibuf_port_eco,bench_case_store_line_two_extra_early_force_rate_permille,1000
ibuf_port_eco,bench_case_store_plan_stored_rate_permille,1000
ibuf_port_eco,bench_config_transfer_cut_max_cycles,36
ibuf_port_eco,bench_config_transfer_cut_min_cycles,34
ibuf_port_eco,bench_config_transfer_frames,3456
ibuf_port_eco,bench_config_transfer_window_cycles,11
ibuf_port_eco,bench_config_transfers,144
ibuf_port_eco,bench_core_ready_after_release_ns,49
ibuf_port_eco,bench_cycles,6119
ibuf_port_eco,bench_drain_alone_long_rate_permille,1000
ibuf_port_eco,bench_drain_alone_rate_permille,1000
ibuf_port_eco,bench_drain_alone_short_rate_permille,1000
ibuf_port_eco,bench_fill_changes_per_1000,5.7
ibuf_port_eco,bench_forced_writes_1518_cycles,912
ibuf_port_eco,bench_forced_writes_65_cycles,962
ibuf_port_eco,bench_four_stored_short_rate_permille,1000
ibuf_port_eco,bench_idle_end_ns,2939
ibuf_port_eco,bench_idle_start_ns,939
ibuf_port_eco,bench_latency_phases_covered,25
ibuf_port_eco,bench_limit_occupancy,238
ibuf_port_eco,bench_output_rate_permille,1000
ibuf_port_eco,bench_output_rate_window_cycles,3023
ibuf_port_eco,bench_peak_backlog_port0,245
ibuf_port_eco,bench_peak_backlog_port1,244
ibuf_port_eco,bench_peak_backlog_port2,243
ibuf_port_eco,bench_peak_backlog_port3,245
ibuf_port_eco,bench_peak_occupancy,237
ibuf_port_eco,bench_pending_pause_idle_cycles,3
ibuf_port_eco,bench_stored_mid_frame,8
ibuf_port_eco,bench_stored_rate_permille,1000
ibuf_port_eco,bench_three_stored_128_rate_permille,1000
ibuf_port_eco,bench_three_stored_129_rate_permille,1000
ibuf_port_eco,bench_three_stored_1518_rate_permille,1000
ibuf_port_eco,bench_three_stored_256_rate_permille,1000
ibuf_port_eco,bench_three_stored_64_rate_permille,1000
ibuf_port_eco,bench_three_stored_65_rate_permille,1000
ibuf_port_eco,bench_three_stored_72_rate_permille,1000
ibuf_port_eco,bench_three_stored_79_rate_permille,1000
ibuf_port_eco,bench_three_stored_80_rate_permille,1000
ibuf_port_eco,bench_three_stored_96_rate_permille,1000
ibuf_port_eco,bench_three_stored_97_rate_permille,1000
ibuf_port_eco,bench_three_stored_mix_rate_permille,1000
ibuf_port_eco,bench_three_stored_mix_short_rate_permille,1000
ibuf_port_eco,bench_two_stored_128_rate_permille,1000
ibuf_port_eco,bench_two_stored_129_rate_permille,1000
ibuf_port_eco,bench_two_stored_1518_rate_permille,1000
ibuf_port_eco,bench_two_stored_256_rate_permille,1000
ibuf_port_eco,bench_two_stored_64_rate_permille,1000
ibuf_port_eco,bench_two_stored_65_rate_permille,1000
ibuf_port_eco,bench_two_stored_72_rate_permille,1000
ibuf_port_eco,bench_two_stored_79_rate_permille,1000
ibuf_port_eco,bench_two_stored_80_rate_permille,1000
ibuf_port_eco,bench_two_stored_96_rate_permille,1000
ibuf_port_eco,bench_two_stored_97_rate_permille,1000
ibuf_port_eco,bench_two_stored_mix_rate_permille,1000
ibuf_port_eco,bench_two_stored_mix_short_rate_permille,1000
ibuf_port_eco,bench_workload_rate_permille,1000
ibuf_port_eco,cell_area_um2,1928.18
ibuf_port_eco,core_area_um2,2501.93
ibuf_port_eco,die_area_um2,2718.3
ibuf_port_eco,excepted_endpoints,2292
ibuf_port_eco,exceptions,12
ibuf_port_eco,hold_slack_ns,0.006973
ibuf_port_eco,max_delays_ns,1.5
ibuf_port_eco,period_ns,1
ibuf_port_eco,power_mw,1.79785
ibuf_port_eco,setup_slack_ns,0.174826
ibuf_port_eco,synth_cells,7189
ibuf_port_eco,timed_endpoints,16460
ibuf_port_eco,wire_length_um,48289
