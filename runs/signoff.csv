name,figure,value
hillock_srs,bench_dequeue_latency,7
hillock_srs,bench_dequeue_rate,1.989
hillock_srs,bench_enqueue_rate,1.989
hillock_srs,cell_area_um2,7383.88
hillock_srs,core_area_um2,19183.2
hillock_srs,die_area_um2,80874.8
hillock_srs,excepted_endpoints,48313
hillock_srs,exceptions,23
hillock_srs,hold_slack_ns,0.012165
hillock_srs,max_delays_ns,3.222
hillock_srs,period_ns,1
hillock_srs,power_mw,205.083
hillock_srs,setup_slack_ns,0.016312
hillock_srs,synth_cells,34530
hillock_srs,timed_endpoints,101351
hillock_srs,wire_length_um,570723
srs_partition,bench_dequeue_latency,7
srs_partition,bench_dequeue_rate,1.989
srs_partition,bench_enqueue_rate,1.989
srs_partition,cell_area_um2,4594.38
srs_partition,core_area_um2,13701.2
srs_partition,die_area_um2,14242
srs_partition,excepted_endpoints,0
srs_partition,exceptions,2
srs_partition,hold_slack_ns,0.014972
srs_partition,period_ns,1
srs_partition,power_mw,30.5196
srs_partition,setup_slack_ns,0.038896
srs_partition,synth_cells,25481
srs_partition,timed_endpoints,42860
srs_partition,wire_length_um,273754
