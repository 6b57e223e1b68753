name,figure,value
primula,bench_accepted,16384
primula,bench_copies_sent,4755
primula,bench_copy_drops,0
primula,bench_descriptor_holds,0
primula,bench_descriptor_rate,1
primula,bench_evictions,0
primula,bench_hold_cycles,0
primula,bench_latency_banks,8
primula,bench_mirror_beat_rate,0.6805
primula,bench_mirror_burst_rate,1
primula,bench_record_drops,0
primula,bench_replacements,3701
primula,bench_sampled,4764
primula,bench_stale_beats,0
primula,bench_verdict_latency_cycles,12
primula,cell_area_um2,23654.5
primula,core_area_um2,63125.6
primula,die_area_um2,64282.6
primula,die_aspect,2
primula,excepted_endpoints,16
primula,exceptions,3
primula,hold_slack_ns,0.006403
primula,period_ns,0.7407
primula,power_mw,328.915
primula,setup_slack_ns,0.012388
primula,synth_cells,127671
primula,timed_endpoints,145784
primula,wire_length_um,1.14015e+06
