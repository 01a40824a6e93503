name,figure,value
ssb,bench_bulk_in_gbps,19.78
ssb,bench_bulk_out_gbps,19.94
ssb,bench_ready_to_fifo_cycles,10
ssb,bench_workload_from_ns,5269
ssb,bench_workload_to_ns,25269
ssb,cell_area_um2,13555.3
ssb,core_area_um2,57471.9
ssb,die_area_um2,57600
ssb,excepted_endpoints,1172
ssb,exceptions,11
ssb,hold_slack_ns,0.008567
ssb,max_delays_ns,1.25
ssb,period_ns,1.25
ssb,power_mw,35.3414
ssb,setup_slack_ns,0.01445
ssb,synth_cells,78824
ssb,timed_endpoints,73206
ssb,wire_length_um,1.11186e+06
