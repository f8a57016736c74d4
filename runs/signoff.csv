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
hayle_stc,cell_area_um2,3049.57
hayle_stc,core_area_um2,16915.6
hayle_stc,die_area_um2,33831.2
hayle_stc,excepted_endpoints,1372
hayle_stc,exceptions,14
hayle_stc,hold_slack_ns,0.008417
hayle_stc,max_delays_ns,10.8929
hayle_stc,period_ns,0.892857
hayle_stc,power_mw,56.2292
hayle_stc,setup_slack_ns,0.073266
hayle_stc,synth_cells,13349
hayle_stc,timed_endpoints,15925
hayle_stc,wire_length_um,241125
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
hayle_stc_1250,cell_area_um2,3138.62
hayle_stc_1250,core_area_um2,16915.6
hayle_stc_1250,die_area_um2,33831.2
hayle_stc_1250,excepted_endpoints,1372
hayle_stc_1250,exceptions,14
hayle_stc_1250,hold_slack_ns,0.006507
hayle_stc_1250,max_delays_ns,10.8
hayle_stc_1250,period_ns,0.8
hayle_stc_1250,power_mw,62.4245
hayle_stc_1250,setup_slack_ns,0.051376
hayle_stc_1250,synth_cells,13730
hayle_stc_1250,timed_endpoints,15925
hayle_stc_1250,wire_length_um,244161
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
hayle_stc_1250_eco,cell_area_um2,3139.74
hayle_stc_1250_eco,core_area_um2,16915.6
hayle_stc_1250_eco,die_area_um2,33831.2
hayle_stc_1250_eco,excepted_endpoints,1372
hayle_stc_1250_eco,exceptions,14
hayle_stc_1250_eco,hold_slack_ns,0.006505
hayle_stc_1250_eco,max_delays_ns,10.8
hayle_stc_1250_eco,period_ns,0.8
hayle_stc_1250_eco,power_mw,62.4621
hayle_stc_1250_eco,setup_slack_ns,0.051379
hayle_stc_1250_eco,synth_cells,13742
hayle_stc_1250_eco,timed_endpoints,15925
hayle_stc_1250_eco,wire_length_um,244324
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
hayle_stc_eco,cell_area_um2,3050.59
hayle_stc_eco,core_area_um2,16915.6
hayle_stc_eco,die_area_um2,33831.2
hayle_stc_eco,excepted_endpoints,1372
hayle_stc_eco,exceptions,14
hayle_stc_eco,hold_slack_ns,0.008416
hayle_stc_eco,max_delays_ns,10.8929
hayle_stc_eco,period_ns,0.892857
hayle_stc_eco,power_mw,56.2651
hayle_stc_eco,setup_slack_ns,0.073264
hayle_stc_eco,synth_cells,13361
hayle_stc_eco,timed_endpoints,15925
hayle_stc_eco,wire_length_um,241343
stc_channel,bench_cycles,19033
stc_channel,bench_lane_latency_cycles,17
stc_channel,bench_power_from_ns,14855.9
stc_channel,bench_power_to_ns,16998.7
stc_channel,bench_servo_latency_cycles,19
stc_channel,bench_track_samples_per_cycle,8
stc_channel,cell_area_um2,2284.64
stc_channel,core_area_um2,3424.08
stc_channel,die_area_um2,3424.08
stc_channel,excepted_endpoints,3582
stc_channel,exceptions,10
stc_channel,hold_slack_ns,0.01417
stc_channel,max_delays_ns,10.8929
stc_channel,period_ns,0.892857
stc_channel,power_mw,3.0448
stc_channel,setup_slack_ns,0.092299
stc_channel,synth_cells,9468
stc_channel,timed_endpoints,15049
stc_channel,wire_length_um,50041.7
stc_channel_1250,bench_cycles,20921
stc_channel_1250,bench_lane_latency_cycles,17
stc_channel_1250,bench_power_from_ns,14821.8
stc_channel_1250,bench_power_to_ns,16741.8
stc_channel_1250,bench_servo_latency_cycles,20
stc_channel_1250,bench_track_samples_per_cycle,8
stc_channel_1250,cell_area_um2,2311.82
stc_channel_1250,core_area_um2,3424.08
stc_channel_1250,die_area_um2,3424.08
stc_channel_1250,excepted_endpoints,3582
stc_channel_1250,exceptions,10
stc_channel_1250,hold_slack_ns,0.014001
stc_channel_1250,max_delays_ns,10.8
stc_channel_1250,period_ns,0.8
stc_channel_1250,power_mw,3.35549
stc_channel_1250,setup_slack_ns,0.069019
stc_channel_1250,synth_cells,9786
stc_channel_1250,timed_endpoints,15049
stc_channel_1250,wire_length_um,50946.8
stc_channel_1250_eco,bench_cycles,20921
stc_channel_1250_eco,bench_lane_latency_cycles,17
stc_channel_1250_eco,bench_power_from_ns,14821.8
stc_channel_1250_eco,bench_power_to_ns,16741.8
stc_channel_1250_eco,bench_servo_latency_cycles,20
stc_channel_1250_eco,bench_track_samples_per_cycle,8
stc_channel_1250_eco,cell_area_um2,2317.56
stc_channel_1250_eco,core_area_um2,3424.08
stc_channel_1250_eco,die_area_um2,3424.08
stc_channel_1250_eco,excepted_endpoints,3582
stc_channel_1250_eco,exceptions,10
stc_channel_1250_eco,hold_slack_ns,0.014001
stc_channel_1250_eco,max_delays_ns,10.8
stc_channel_1250_eco,period_ns,0.8
stc_channel_1250_eco,power_mw,3.36486
stc_channel_1250_eco,setup_slack_ns,0.052133
stc_channel_1250_eco,synth_cells,9830
stc_channel_1250_eco,timed_endpoints,15057
stc_channel_1250_eco,wire_length_um,51412.9
stc_channel_eco,bench_cycles,19033
stc_channel_eco,bench_lane_latency_cycles,17
stc_channel_eco,bench_power_from_ns,14855.9
stc_channel_eco,bench_power_to_ns,16998.7
stc_channel_eco,bench_servo_latency_cycles,19
stc_channel_eco,bench_track_samples_per_cycle,8
stc_channel_eco,cell_area_um2,2290.39
stc_channel_eco,core_area_um2,3424.08
stc_channel_eco,die_area_um2,3424.08
stc_channel_eco,excepted_endpoints,3582
stc_channel_eco,exceptions,10
stc_channel_eco,hold_slack_ns,0.014175
stc_channel_eco,max_delays_ns,10.8929
stc_channel_eco,period_ns,0.892857
stc_channel_eco,power_mw,3.05374
stc_channel_eco,setup_slack_ns,0.092105
stc_channel_eco,synth_cells,9512
stc_channel_eco,timed_endpoints,15057
stc_channel_eco,wire_length_um,50479.9
