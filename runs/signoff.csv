name,figure,value
bsd_slice,bench_cycles,40824
bsd_slice,bench_step_overhead_cycles,18
bsd_slice,bench_turnaround_cycles,10
bsd_slice,bench_workload_end_ns,42831
bsd_slice,bench_workload_start_ns,21808
bsd_slice,cell_area_um2,8309.68
bsd_slice,core_area_um2,30960.5
bsd_slice,die_area_um2,31943.1
bsd_slice,excepted_endpoints,1480
bsd_slice,exceptions,15
bsd_slice,hold_slack_ns,0.002826
bsd_slice,max_delays_ns,16.0667
bsd_slice,period_ns,1.06667
bsd_slice,power_mw,33.3516
bsd_slice,setup_slack_ns,0.009822
bsd_slice,synth_cells,62099
bsd_slice,timed_endpoints,68940
bsd_slice,wire_length_um,497050
