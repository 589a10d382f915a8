name,figure,value
ppm_fold,bench_cycles,9412
ppm_fold,bench_latency_cycles,6
ppm_fold,bench_slots_per_cycle,16
ppm_fold,cell_area_um2,4143.97
ppm_fold,core_area_um2,11649.2
ppm_fold,die_area_um2,12122.1
ppm_fold,excepted_endpoints,0
ppm_fold,exceptions,2
ppm_fold,hold_slack_ns,0.012103
ppm_fold,period_ns,0.909
ppm_fold,power_mw,15.7347
ppm_fold,setup_slack_ns,0.02076
ppm_fold,synth_cells,27699
ppm_fold,timed_endpoints,18528
ppm_fold,wire_length_um,175237
ppm_fold_eco,bench_cycles,9412
ppm_fold_eco,bench_latency_cycles,6
ppm_fold_eco,bench_slots_per_cycle,16
ppm_fold_eco,cell_area_um2,4128.39
ppm_fold_eco,core_area_um2,11649.2
ppm_fold_eco,die_area_um2,12122.1
ppm_fold_eco,excepted_endpoints,0
ppm_fold_eco,exceptions,2
ppm_fold_eco,hold_slack_ns,0.009795
ppm_fold_eco,period_ns,0.909
ppm_fold_eco,power_mw,15.7355
ppm_fold_eco,setup_slack_ns,0.020368
ppm_fold_eco,synth_cells,27670
ppm_fold_eco,timed_endpoints,18444
ppm_fold_eco,wire_length_um,177620
ppm_sync,bench_cycles,9412
ppm_sync,bench_latency_cycles,6
ppm_sync,bench_slots_per_cycle,16
ppm_sync,cell_area_um2,3929.97
ppm_sync,core_area_um2,68752.1
ppm_sync,die_area_um2,71037.7
ppm_sync,excepted_endpoints,0
ppm_sync,exceptions,2
ppm_sync,hold_slack_ns,0.005376
ppm_sync,period_ns,0.909
ppm_sync,power_mw,85.8264
ppm_sync,setup_slack_ns,0.012719
ppm_sync,synth_cells,24410
ppm_sync,timed_endpoints,18646
ppm_sync,wire_length_um,218723
ppm_sync_eco,bench_cycles,9412
ppm_sync_eco,bench_latency_cycles,6
ppm_sync_eco,bench_slots_per_cycle,16
ppm_sync_eco,cell_area_um2,3929.97
ppm_sync_eco,core_area_um2,68752.1
ppm_sync_eco,die_area_um2,71037.7
ppm_sync_eco,excepted_endpoints,0
ppm_sync_eco,exceptions,2
ppm_sync_eco,hold_slack_ns,0.005376
ppm_sync_eco,period_ns,0.909
ppm_sync_eco,power_mw,85.8043
ppm_sync_eco,setup_slack_ns,0.012719
ppm_sync_eco,synth_cells,24410
ppm_sync_eco,timed_endpoints,18646
ppm_sync_eco,wire_length_um,218723
