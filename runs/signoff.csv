name,figure,value
fqs,bench_cycles,47180
fqs,bench_dequeue_pct,100
fqs,bench_dropped_arrivals,6239
fqs,bench_enqueue_pct,100
fqs,bench_eviction_pct,50.52
fqs,bench_restricted_eviction_pct,0
fqs,bench_restricted_window_evictions,1000
fqs,bench_virus_end_ns,16650
fqs,bench_virus_start_ns,2178.04
fqs,cell_area_um2,5439.46
fqs,core_area_um2,34357.5
fqs,die_area_um2,35179.5
fqs,excepted_endpoints,9604
fqs,exceptions,18
fqs,hold_slack_ns,0.005363
fqs,max_delays_ns,31.205
fqs,period_ns,1.205
fqs,power_mw,63.5166
fqs,setup_slack_ns,0.06779
fqs,synth_cells,32998
fqs,timed_endpoints,57544
fqs,wire_length_um,500438
fqs_900,bench_cycles,47311
fqs_900,bench_dequeue_pct,100
fqs_900,bench_dropped_arrivals,6239
fqs_900,bench_enqueue_pct,100
fqs_900,bench_eviction_pct,50.52
fqs_900,bench_restricted_eviction_pct,0
fqs_900,bench_restricted_window_evictions,1000
fqs_900,bench_virus_end_ns,15369
fqs_900,bench_virus_start_ns,2024.95
fqs_900,cell_area_um2,5484.46
fqs_900,core_area_um2,34357.5
fqs_900,die_area_um2,35179.5
fqs_900,excepted_endpoints,9608
fqs_900,exceptions,18
fqs_900,hold_slack_ns,0.006131
fqs_900,max_delays_ns,31.111
fqs_900,period_ns,1.111
fqs_900,power_mw,69.8258
fqs_900,setup_slack_ns,0.041461
fqs_900,synth_cells,33086
fqs_900,timed_endpoints,57546
fqs_900,wire_length_um,530488
fqs_eco,bench_cycles,17678
fqs_eco,bench_dequeue_pct,100
fqs_eco,bench_enqueue_pct,100
fqs_eco,bench_eviction_pct,100
fqs_eco,bench_restricted_eviction_pct,5.1
fqs_eco,bench_restricted_window_evictions,1000
fqs_eco,bench_virus_end_ns,16650
fqs_eco,bench_virus_start_ns,2178.04
fqs_eco,cell_area_um2,5384.2
fqs_eco,core_area_um2,34357.5
fqs_eco,die_area_um2,35179.5
fqs_eco,excepted_endpoints,9552
fqs_eco,exceptions,18
fqs_eco,hold_slack_ns,0.006469
fqs_eco,max_delays_ns,31.205
fqs_eco,period_ns,1.205
fqs_eco,power_mw,62.8164
fqs_eco,setup_slack_ns,0.062546
fqs_eco,synth_cells,33133
fqs_eco,timed_endpoints,57436
fqs_eco,wire_length_um,503205
fqs_sq64,bench_cycles,47180
fqs_sq64,bench_dequeue_pct,100
fqs_sq64,bench_dropped_arrivals,6205
fqs_sq64,bench_enqueue_pct,100
fqs_sq64,bench_eviction_pct,53.79
fqs_sq64,bench_restricted_eviction_pct,0
fqs_sq64,bench_restricted_window_evictions,1000
fqs_sq64,bench_virus_end_ns,16650
fqs_sq64,bench_virus_start_ns,2178.04
fqs_sq64,cell_area_um2,9417.66
fqs_sq64,core_area_um2,41041.2
fqs_sq64,die_area_um2,41939.1
fqs_sq64,excepted_endpoints,11396
fqs_sq64,exceptions,18
fqs_sq64,hold_slack_ns,0.007324
fqs_sq64,max_delays_ns,31.205
fqs_sq64,period_ns,1.205
fqs_sq64,power_mw,68.228
fqs_sq64,setup_slack_ns,0.065951
fqs_sq64,synth_cells,56663
fqs_sq64,timed_endpoints,91224
fqs_sq64,wire_length_um,850709
