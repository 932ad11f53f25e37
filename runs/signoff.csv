name,figure,value
nprach_part,bench_report_latency_cycles,43854
nprach_part,cell_area_um2,639340
nprach_part,core_area_um2,2.13789e+06
nprach_part,die_area_um2,2.16313e+06
nprach_part,excepted_endpoints,532
nprach_part,exceptions,8
nprach_part,hold_slack_ns,0.082801
nprach_part,max_delays_ns,49.708
nprach_part,period_ns,9.708
nprach_part,power_mw,45.1532
nprach_part,setup_slack_ns,0.167367
nprach_part,synth_cells,38997
nprach_part,timed_endpoints,15573
nprach_part,wire_length_um,2.34914e+06
nprach_top,bench_report_latency_cycles,43865
nprach_top,cell_area_um2,654873
nprach_top,core_area_um2,9.90858e+06
nprach_top,die_area_um2,9.90858e+06
nprach_top,die_aspect_ratio,1.49972
nprach_top,excepted_endpoints,6364
nprach_top,exceptions,20
nprach_top,hold_slack_ns,0.061408
nprach_top,max_delays_ns,56.108
nprach_top,period_ns,9.708
nprach_top,power_mw,231.563
nprach_top,setup_slack_ns,0.054188
nprach_top,synth_cells,23991
nprach_top,timed_endpoints,31532
nprach_top,wire_length_um,3.74431e+06
