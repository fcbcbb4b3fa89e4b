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
sge_slice,power_mw,51.0093
sge_slice,setup_slack_ns,0.01727
sge_slice,synth_cells,28828
sge_slice,timed_endpoints,17690
sge_slice,wire_length_um,164163
