name,figure,value
stc_channel,bench_cycles,19033
stc_channel,bench_lane_latency_cycles,17
stc_channel,bench_power_from_ns,14855.9
stc_channel,bench_power_to_ns,16998.7
stc_channel,bench_servo_latency_cycles,19
stc_channel,bench_track_samples_per_cycle,8
stc_channel,cell_area_um2,2295.8
stc_channel,core_area_um2,3424.08
stc_channel,die_area_um2,3424.08
stc_channel,excepted_endpoints,3582
stc_channel,exceptions,10
stc_channel,hold_slack_ns,0.014491
stc_channel,max_delays_ns,10.8929
stc_channel,period_ns,0.892857
stc_channel,power_mw,3.05199
stc_channel,setup_slack_ns,0.052684
stc_channel,synth_cells,9468
stc_channel,timed_endpoints,15049
stc_channel,wire_length_um,50283.1
