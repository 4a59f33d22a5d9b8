name,figure,value
lcu_channel,bench_beats_per_cycle,0.792
lcu_channel,bench_cycles,19592
lcu_channel,bench_held_read_wait_cycles,48
lcu_channel,bench_merge_write_beats_per_cycle,0.912
lcu_channel,bench_mixed_beats_per_cycle,0.792
lcu_channel,bench_mixed_compressible_beats_per_cycle,0.72
lcu_channel,bench_mixed_data_beats_per_cycle,0.792
lcu_channel,bench_mixed_plain_beats_per_cycle,1
lcu_channel,bench_mixed_read_beats_per_cycle,0.792
lcu_channel,bench_mixed_write_beats_per_cycle,0.996
lcu_channel,bench_polled_write_cycles,156
lcu_channel,bench_read_beats_per_cycle,0.808
lcu_channel,bench_read_latency_cycles,10
lcu_channel,bench_staged_read_beats_per_cycle,0.332
lcu_channel,bench_write_beats_per_cycle,1
lcu_channel,bench_write_compressed_share,1
lcu_channel,cell_area_um2,15129.8
lcu_channel,core_area_um2,28104.4
lcu_channel,die_area_um2,28419.6
lcu_channel,excepted_endpoints,28
lcu_channel,exceptions,6
lcu_channel,hold_slack_ns,0.001937
lcu_channel,max_delays_ns,0.938
lcu_channel,period_ns,0.938
lcu_channel,power_mw,36.9758
lcu_channel,setup_slack_ns,0.009728
lcu_channel,synth_cells,81448
lcu_channel,timed_endpoints,97655
lcu_channel,wire_length_um,775203
lcu_top,bench_beats_per_cycle,0.649
lcu_top,bench_cycles,10151
lcu_top,bench_merge_write_beats_per_cycle,0.924
lcu_top,bench_mixed_beats_per_cycle,0.649
lcu_top,bench_mixed_data_beats_per_cycle,0.52
lcu_top,bench_read_beats_per_cycle,0.772
lcu_top,bench_read_latency_cycles,9
lcu_top,bench_write_beats_per_cycle,1
lcu_top,bench_write_compressed_share,1
lcu_top,cell_area_um2,11232.5
lcu_top,core_area_um2,262448
lcu_top,die_area_um2,262448
lcu_top,excepted_endpoints,616
lcu_top,exceptions,14
lcu_top,hold_slack_ns,-0.039939
lcu_top,max_delays_ns,0.938
lcu_top,period_ns,0.938
lcu_top,power_mw,246.309
lcu_top,setup_slack_ns,-0.680937
lcu_top,synth_cells,33754
lcu_top,timed_endpoints,67716
lcu_top,wire_length_um,2.19666e+06
