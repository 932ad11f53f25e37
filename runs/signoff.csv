name,figure,value
nprach_part,bench_report_latency_cycles,43865
nprach_part,cell_area_um2,628993
nprach_part,core_area_um2,2.13789e+06
nprach_part,die_area_um2,2.16313e+06
nprach_part,excepted_endpoints,518
nprach_part,exceptions,8
nprach_part,hold_slack_ns,0.041038
nprach_part,max_delays_ns,49.708
nprach_part,period_ns,9.708
nprach_part,power_mw,32.3777
nprach_part,setup_slack_ns,0.153574
nprach_part,synth_cells,39035
nprach_part,timed_endpoints,15569
nprach_part,wire_length_um,2.37375e+06
