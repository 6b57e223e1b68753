name,figure,value
primula,bench_accepted,3072
primula,bench_copies_sent,864
primula,bench_copy_drops,0
primula,bench_descriptor_rate,1
primula,bench_evictions,0
primula,bench_hold_cycles,0
primula,bench_mirror_beat_rate,0.6585
primula,bench_record_drops,21
primula,bench_replacements,693
primula,bench_sampled,867
primula,bench_stale_beats,0
primula,bench_verdict_latency_cycles,12
primula,cell_area_um2,22786.4
primula,core_area_um2,63125.6
primula,die_area_um2,64282.6
primula,excepted_endpoints,16
primula,exceptions,3
primula,hold_slack_ns,0.001623
primula,period_ns,0.7407
primula,power_mw,326.446
primula,setup_slack_ns,0.013142
primula,synth_cells,123633
primula,timed_endpoints,140788
primula,wire_length_um,1.12302e+06
