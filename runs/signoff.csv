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
primula,cell_area_um2,23794.2
primula,core_area_um2,63125.6
primula,die_area_um2,64282.6
primula,die_aspect,2
primula,excepted_endpoints,16
primula,exceptions,2
primula,hold_slack_ns,0.006922
primula,period_ns,0.7407
primula,power_mw,329.385
primula,setup_slack_ns,0.012682
primula,synth_cells,128111
primula,timed_endpoints,180594
primula,wire_length_um,1.1232e+06
