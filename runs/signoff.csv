name,figure,value
gardon_bde,bench_bist_cycles,17994
gardon_bde,bench_cycles,17198
gardon_bde,bench_dispatch_per_kcycle,500
gardon_bde,bench_record_per_kcycle,500
gardon_bde,bench_small_batch_per_kcycle,161.2
gardon_bde,bench_window249_per_kcycle,500
gardon_bde,bench_window256_per_kcycle,490.4
gardon_bde,cell_area_um2,12358.4
gardon_bde,core_area_um2,35694
gardon_bde,die_area_um2,36532.1
gardon_bde,hold_slack_ns,0.008681
gardon_bde,period_ns,1.176
gardon_bde,power_mw,80.6686
gardon_bde,setup_slack_ns,0.040795
gardon_bde,synth_cells,59272
gardon_bde,wire_length_um,828131
gardon_bde_bist,bench_bist_cycles,17994
gardon_bde_bist,bench_cycles,17130
gardon_bde_bist,bench_dispatch_per_kcycle,500
gardon_bde_bist,bench_record_per_kcycle,500
gardon_bde_bist,bench_small_batch_per_kcycle,161.2
gardon_bde_bist,bench_window249_per_kcycle,500
gardon_bde_bist,bench_window256_per_kcycle,490.4
gardon_bde_bist,cell_area_um2,12285
gardon_bde_bist,core_area_um2,35694
gardon_bde_bist,die_area_um2,36532.1
gardon_bde_bist,excepted_endpoints,894
gardon_bde_bist,exceptions,17
gardon_bde_bist,hold_slack_ns,0.009509
gardon_bde_bist,max_delays_ns,11.176
gardon_bde_bist,period_ns,1.176
gardon_bde_bist,power_mw,80.8624
gardon_bde_bist,setup_slack_ns,0.00602
gardon_bde_bist,synth_cells,58068
gardon_bde_bist,timed_endpoints,81348
gardon_bde_bist,wire_length_um,897395
gardon_bde_dispatch,bench_bist_cycles,17994
gardon_bde_dispatch,bench_cycles,17198
gardon_bde_dispatch,bench_dispatch_per_kcycle,500
gardon_bde_dispatch,bench_record_per_kcycle,500
gardon_bde_dispatch,bench_small_batch_per_kcycle,161.2
gardon_bde_dispatch,bench_window249_per_kcycle,500
gardon_bde_dispatch,bench_window256_per_kcycle,490.4
gardon_bde_dispatch,cell_area_um2,12440.5
gardon_bde_dispatch,core_area_um2,35694
gardon_bde_dispatch,die_area_um2,36532.1
gardon_bde_dispatch,excepted_endpoints,894
gardon_bde_dispatch,exceptions,17
gardon_bde_dispatch,hold_slack_ns,0.009297
gardon_bde_dispatch,max_delays_ns,11.176
gardon_bde_dispatch,period_ns,1.176
gardon_bde_dispatch,power_mw,81.0215
gardon_bde_dispatch,setup_slack_ns,0.025521
gardon_bde_dispatch,synth_cells,59554
gardon_bde_dispatch,timed_endpoints,81460
gardon_bde_dispatch,wire_length_um,938381
gardon_bde_fetch,bench_bist_cycles,17994
gardon_bde_fetch,bench_cycles,17198
gardon_bde_fetch,bench_dispatch_per_kcycle,500
gardon_bde_fetch,bench_record_per_kcycle,500
gardon_bde_fetch,bench_small_batch_per_kcycle,161.2
gardon_bde_fetch,bench_window249_per_kcycle,500
gardon_bde_fetch,bench_window256_per_kcycle,490.4
gardon_bde_fetch,cell_area_um2,12391
gardon_bde_fetch,core_area_um2,35694
gardon_bde_fetch,die_area_um2,36532.1
gardon_bde_fetch,excepted_endpoints,894
gardon_bde_fetch,exceptions,17
gardon_bde_fetch,hold_slack_ns,0.009281
gardon_bde_fetch,max_delays_ns,11.176
gardon_bde_fetch,period_ns,1.176
gardon_bde_fetch,power_mw,80.9358
gardon_bde_fetch,setup_slack_ns,0.030653
gardon_bde_fetch,synth_cells,58489
gardon_bde_fetch,timed_endpoints,81444
gardon_bde_fetch,wire_length_um,923487
