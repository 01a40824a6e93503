name,figure,value
ssb,bench_bulk_in_gbps,19.78
ssb,bench_bulk_out_gbps,19.94
ssb,bench_ready_to_fifo_cycles,11
ssb,bench_workload_from_ns,5269
ssb,bench_workload_to_ns,25269
ssb,cell_area_um2,13413
ssb,core_area_um2,57471.9
ssb,die_area_um2,57600
ssb,excepted_endpoints,1156
ssb,exceptions,11
ssb,hold_slack_ns,0.008541
ssb,max_delays_ns,1.25
ssb,period_ns,1.25
ssb,power_mw,35.1933
ssb,setup_slack_ns,0.013605
ssb,synth_cells,77712
ssb,timed_endpoints,72802
ssb,wire_length_um,1.1095e+06
