name,figure,value
sge_slice,bench_idle_end_ns,2584
sge_slice,bench_idle_start_ns,384
sge_slice,bench_load_end_ns,15011
sge_slice,bench_load_start_ns,14037
sge_slice,bench_nnz_per_kcycle,8000
sge_slice,bench_same_column_nnz_per_kcycle,8000
sge_slice,cell_area_um2,4532.63
sge_slice,core_area_um2,11276.4
sge_slice,die_area_um2,13763.5
sge_slice,excepted_endpoints,0
sge_slice,exceptions,2
sge_slice,hold_slack_ns,0.012381
sge_slice,period_ns,0.952
sge_slice,power_mw,50.9934
sge_slice,setup_slack_ns,0.005285
sge_slice,synth_cells,28828
sge_slice,timed_endpoints,17690
sge_slice,wire_length_um,164163
sge_top,bench_idle_end_ns,2584
sge_top,bench_idle_start_ns,384
sge_top,bench_load_end_ns,15011
sge_top,bench_load_start_ns,14037
sge_top,bench_nnz_per_kcycle,8000
sge_top,bench_same_column_nnz_per_kcycle,8000
sge_top,cell_area_um2,9343.93
sge_top,core_area_um2,172304
sge_top,die_area_um2,175551
sge_top,excepted_endpoints,236
sge_top,exceptions,14
sge_top,hold_slack_ns,0.013181
sge_top,max_delays_ns,1.552
sge_top,period_ns,0.952
sge_top,power_mw,179.607
sge_top,setup_slack_ns,0.004862
sge_top,synth_cells,29940
sge_top,timed_endpoints,53608
sge_top,wire_length_um,860611
