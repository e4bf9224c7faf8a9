name,figure,value
bsd_slice,bench_cycles,40842
bsd_slice,bench_step_overhead_cycles,18
bsd_slice,bench_turnaround_cycles,10
bsd_slice,bench_workload_end_ns,42848
bsd_slice,bench_workload_start_ns,21818
bsd_slice,cell_area_um2,8407.19
bsd_slice,core_area_um2,30960.5
bsd_slice,die_area_um2,31943.1
bsd_slice,excepted_endpoints,17222
bsd_slice,exceptions,14
bsd_slice,hold_slack_ns,0.009866
bsd_slice,max_delays_ns,16.0667
bsd_slice,period_ns,1.06667
bsd_slice,power_mw,33.4078
bsd_slice,setup_slack_ns,0.037977
bsd_slice,synth_cells,61600
bsd_slice,timed_endpoints,77279
bsd_slice,wire_length_um,496071
