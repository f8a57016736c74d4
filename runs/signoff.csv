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
hayle_stc,cell_area_um2,3118.08
hayle_stc,core_area_um2,16915.6
hayle_stc,die_area_um2,33831.2
hayle_stc,excepted_endpoints,1372
hayle_stc,exceptions,14
hayle_stc,hold_slack_ns,0.012362
hayle_stc,max_delays_ns,10.8929
hayle_stc,period_ns,0.892857
hayle_stc,power_mw,92.0119
hayle_stc,setup_slack_ns,0.042573
hayle_stc,synth_cells,13349
hayle_stc,timed_endpoints,15925
hayle_stc,wire_length_um,240304
stc_channel,bench_cycles,19033
stc_channel,bench_lane_latency_cycles,17
stc_channel,bench_power_from_ns,14855.9
stc_channel,bench_power_to_ns,16998.7
stc_channel,bench_servo_latency_cycles,19
stc_channel,bench_track_samples_per_cycle,8
stc_channel,cell_area_um2,2296.04
stc_channel,core_area_um2,3424.08
stc_channel,die_area_um2,3424.08
stc_channel,excepted_endpoints,3582
stc_channel,exceptions,10
stc_channel,hold_slack_ns,0.014466
stc_channel,max_delays_ns,10.8929
stc_channel,period_ns,0.892857
stc_channel,power_mw,3.05194
stc_channel,setup_slack_ns,0.059408
stc_channel,synth_cells,9468
stc_channel,timed_endpoints,15049
stc_channel,wire_length_um,50311.3
