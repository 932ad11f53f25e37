name,figure,value
nprach_part,bench_report_latency_cycles,43854
nprach_part,cell_area_um2,635519
nprach_part,core_area_um2,2.13789e+06
nprach_part,die_area_um2,2.16313e+06
nprach_part,excepted_endpoints,524
nprach_part,exceptions,8
nprach_part,hold_slack_ns,0.080722
nprach_part,max_delays_ns,49.708
nprach_part,period_ns,9.708
nprach_part,power_mw,45.1389
nprach_part,setup_slack_ns,0.201053
nprach_part,synth_cells,38997
nprach_part,timed_endpoints,15569
nprach_part,wire_length_um,2.33954e+06
nprach_top,bench_report_latency_cycles,43865
nprach_top,cell_area_um2,649749
nprach_top,core_area_um2,9.90858e+06
nprach_top,die_area_um2,9.90858e+06
nprach_top,die_aspect_ratio,1.49972
nprach_top,excepted_endpoints,6354
nprach_top,exceptions,20
nprach_top,hold_slack_ns,0.039253
nprach_top,max_delays_ns,56.108
nprach_top,period_ns,9.708
nprach_top,power_mw,231.847
nprach_top,setup_slack_ns,0.189539
nprach_top,synth_cells,23991
nprach_top,timed_endpoints,31527
nprach_top,wire_length_um,3.75259e+06
