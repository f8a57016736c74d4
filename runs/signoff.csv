name,figure,value
hayle_stc,bench_acceptance_latency_samples,5
hayle_stc,bench_acceptance_latency_spread,0
hayle_stc,bench_acceptance_switch_spread,0
hayle_stc,bench_acceptance_switches,156
hayle_stc,bench_cycles,19033
hayle_stc,bench_lane_latency_cycles,17
hayle_stc,bench_power_from_ns,14855.9
hayle_stc,bench_power_to_ns,16998.7
hayle_stc,bench_servo_latency_cycles,19
hayle_stc,bench_track_samples_per_cycle,8
hayle_stc,block_power_mw,19.6279
hayle_stc,cell_area_um2,3137.13
hayle_stc,core_area_um2,16915.6
hayle_stc,die_area_um2,33831.2
hayle_stc,excepted_endpoints,1380
hayle_stc,exceptions,18
hayle_stc,hold_slack_ns,0.008103
hayle_stc,max_delays_ns,10.8929
hayle_stc,period_ns,0.892857
hayle_stc,power_mw,55.6279
hayle_stc,setup_slack_ns,0.074888
hayle_stc,synth_cells,13777
hayle_stc,timed_endpoints,16111
hayle_stc,wire_length_um,249218
hayle_stc_1250,bench_acceptance_latency_samples,5
hayle_stc_1250,bench_acceptance_latency_spread,0
hayle_stc_1250,bench_acceptance_switch_spread,0
hayle_stc_1250,bench_acceptance_switches,156
hayle_stc_1250,bench_cycles,20921
hayle_stc_1250,bench_lane_latency_cycles,17
hayle_stc_1250,bench_power_from_ns,14821.8
hayle_stc_1250,bench_power_to_ns,16741.8
hayle_stc_1250,bench_servo_latency_cycles,20
hayle_stc_1250,bench_track_samples_per_cycle,8
hayle_stc_1250,block_power_mw,21.4381
hayle_stc_1250,cell_area_um2,3134.44
hayle_stc_1250,core_area_um2,16915.6
hayle_stc_1250,die_area_um2,33831.2
hayle_stc_1250,excepted_endpoints,1380
hayle_stc_1250,exceptions,18
hayle_stc_1250,hold_slack_ns,0.00345
hayle_stc_1250,max_delays_ns,10.8
hayle_stc_1250,period_ns,0.8
hayle_stc_1250,power_mw,61.6381
hayle_stc_1250,setup_slack_ns,0.026783
hayle_stc_1250,synth_cells,14101
hayle_stc_1250,timed_endpoints,16111
hayle_stc_1250,wire_length_um,245201
hayle_stc_1250_eco,bench_acceptance_latency_samples,5
hayle_stc_1250_eco,bench_acceptance_latency_spread,0
hayle_stc_1250_eco,bench_acceptance_switch_spread,0
hayle_stc_1250_eco,bench_acceptance_switches,156
hayle_stc_1250_eco,bench_cycles,20921
hayle_stc_1250_eco,bench_lane_latency_cycles,17
hayle_stc_1250_eco,bench_power_from_ns,14821.8
hayle_stc_1250_eco,bench_power_to_ns,16741.8
hayle_stc_1250_eco,bench_servo_latency_cycles,20
hayle_stc_1250_eco,bench_track_samples_per_cycle,8
hayle_stc_1250_eco,block_power_mw,21.2373
hayle_stc_1250_eco,cell_area_um2,3158.41
hayle_stc_1250_eco,core_area_um2,16915.6
hayle_stc_1250_eco,die_area_um2,33831.2
hayle_stc_1250_eco,excepted_endpoints,1376
hayle_stc_1250_eco,exceptions,16
hayle_stc_1250_eco,hold_slack_ns,0.008516
hayle_stc_1250_eco,max_delays_ns,10.8
hayle_stc_1250_eco,period_ns,0.8
hayle_stc_1250_eco,power_mw,61.4373
hayle_stc_1250_eco,setup_slack_ns,0.033818
hayle_stc_1250_eco,synth_cells,13291
hayle_stc_1250_eco,timed_endpoints,15973
hayle_stc_1250_eco,wire_length_um,247398
hayle_stc_eco,bench_acceptance_latency_samples,5
hayle_stc_eco,bench_acceptance_latency_spread,0
hayle_stc_eco,bench_acceptance_switch_spread,0
hayle_stc_eco,bench_acceptance_switches,156
hayle_stc_eco,bench_cycles,19033
hayle_stc_eco,bench_lane_latency_cycles,17
hayle_stc_eco,bench_power_from_ns,14855.9
hayle_stc_eco,bench_power_to_ns,16998.7
hayle_stc_eco,bench_servo_latency_cycles,19
hayle_stc_eco,bench_track_samples_per_cycle,8
hayle_stc_eco,block_power_mw,19.3503
hayle_stc_eco,cell_area_um2,3130.49
hayle_stc_eco,core_area_um2,16915.6
hayle_stc_eco,die_area_um2,33831.2
hayle_stc_eco,excepted_endpoints,1376
hayle_stc_eco,exceptions,16
hayle_stc_eco,hold_slack_ns,0.008572
hayle_stc_eco,max_delays_ns,10.8929
hayle_stc_eco,period_ns,0.892857
hayle_stc_eco,power_mw,55.3503
hayle_stc_eco,setup_slack_ns,0.074349
hayle_stc_eco,synth_cells,13503
hayle_stc_eco,timed_endpoints,15973
hayle_stc_eco,wire_length_um,249405
stc_channel,bench_cycles,19033
stc_channel,bench_lane_latency_cycles,17
stc_channel,bench_power_from_ns,14855.9
stc_channel,bench_power_to_ns,16998.7
stc_channel,bench_servo_latency_cycles,19
stc_channel,bench_track_samples_per_cycle,8
stc_channel,cell_area_um2,2313.06
stc_channel,core_area_um2,3424.08
stc_channel,die_area_um2,3424.08
stc_channel,excepted_endpoints,3648
stc_channel,exceptions,10
stc_channel,hold_slack_ns,0.014108
stc_channel,max_delays_ns,13.6161
stc_channel,period_ns,0.892857
stc_channel,power_mw,3.0645
stc_channel,setup_slack_ns,0.071193
stc_channel,synth_cells,9322
stc_channel,timed_endpoints,15188
stc_channel,wire_length_um,50502
stc_channel_1250,bench_cycles,20921
stc_channel_1250,bench_lane_latency_cycles,17
stc_channel_1250,bench_power_from_ns,14821.8
stc_channel_1250,bench_power_to_ns,16741.8
stc_channel_1250,bench_servo_latency_cycles,20
stc_channel_1250,bench_track_samples_per_cycle,8
stc_channel_1250,cell_area_um2,2328.25
stc_channel_1250,core_area_um2,3424.08
stc_channel_1250,die_area_um2,3424.08
stc_channel_1250,excepted_endpoints,3648
stc_channel_1250,exceptions,10
stc_channel_1250,hold_slack_ns,0.013965
stc_channel_1250,max_delays_ns,13.5
stc_channel_1250,period_ns,0.8
stc_channel_1250,power_mw,3.39881
stc_channel_1250,setup_slack_ns,0.0813
stc_channel_1250,synth_cells,9542
stc_channel_1250,timed_endpoints,15188
stc_channel_1250,wire_length_um,52041.2
