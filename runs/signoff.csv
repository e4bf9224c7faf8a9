name,figure,value
bsd_slice,bench_cycles,40842
bsd_slice,bench_step_overhead_cycles,18
bsd_slice,bench_turnaround_cycles,10
bsd_slice,bench_workload_end_ns,42848
bsd_slice,bench_workload_start_ns,21818
bsd_slice,cell_area_um2,8419.79
bsd_slice,core_area_um2,30960.5
bsd_slice,die_area_um2,31943.1
bsd_slice,excepted_endpoints,1480
bsd_slice,exceptions,15
bsd_slice,hold_slack_ns,0.004859
bsd_slice,max_delays_ns,16.0667
bsd_slice,period_ns,1.06667
bsd_slice,power_mw,33.5909
bsd_slice,setup_slack_ns,0.029489
bsd_slice,synth_cells,62563
bsd_slice,timed_endpoints,69356
bsd_slice,wire_length_um,500598
