name,figure,value
hillock_srs,bench_dequeue_latency,7
hillock_srs,bench_dequeue_rate,1.988
hillock_srs,bench_enqueue_rate,1.988
hillock_srs,cell_area_um2,7293.5
hillock_srs,core_area_um2,19183.2
hillock_srs,die_area_um2,80874.8
hillock_srs,excepted_endpoints,48313
hillock_srs,exceptions,23
hillock_srs,hold_slack_ns,0.013351
hillock_srs,max_delays_ns,3.333
hillock_srs,period_ns,1.111
hillock_srs,power_mw,183.414
hillock_srs,setup_slack_ns,0.057309
hillock_srs,synth_cells,34170
hillock_srs,timed_endpoints,101345
hillock_srs,wire_length_um,592621
srs_partition,bench_dequeue_latency,7
srs_partition,bench_dequeue_rate,1.988
srs_partition,bench_enqueue_rate,1.988
srs_partition,cell_area_um2,4569.97
srs_partition,core_area_um2,13701.2
srs_partition,die_area_um2,14242
srs_partition,excepted_endpoints,0
srs_partition,exceptions,2
srs_partition,hold_slack_ns,0.014891
srs_partition,period_ns,1.111
srs_partition,power_mw,27.2613
srs_partition,setup_slack_ns,0.073444
srs_partition,synth_cells,25389
srs_partition,timed_endpoints,42860
srs_partition,wire_length_um,281985
