name,figure,value
ldpc_dec,bench_clean_frame_cycles,69
ldpc_dec,bench_cycles,2636
ldpc_dec,bench_pairs,40
ldpc_dec,bench_pass_cycles,31
ldpc_dec,bench_workload_end_ns,72143
ldpc_dec,bench_workload_start_ns,1803
ldpc_dec,cell_area_um2,1.99962e+06
ldpc_dec,core_area_um2,5.26398e+06
ldpc_dec,die_area_um2,5.51333e+06
ldpc_dec,excepted_endpoints,5278
ldpc_dec,exceptions,17
ldpc_dec,hold_slack_ns,0.052163
ldpc_dec,max_delays_ns,94.9998
ldpc_dec,pass_overhead_cycles,4.575
ldpc_dec,period_ns,6.6666
ldpc_dec,power_mw,215.288
ldpc_dec,setup_slack_ns,-0.796396
ldpc_dec,synth_cells,93779
ldpc_dec,timed_endpoints,106501
ldpc_dec,wire_length_um,1.29818e+07
ldpc_dec_eco1,bench_clean_frame_cycles,69
ldpc_dec_eco1,bench_cycles,2636
ldpc_dec_eco1,bench_pairs,40
ldpc_dec_eco1,bench_pass_cycles,31
ldpc_dec_eco1,bench_workload_end_ns,72143
ldpc_dec_eco1,bench_workload_start_ns,1803
ldpc_dec_eco1,cell_area_um2,2.17556e+06
ldpc_dec_eco1,core_area_um2,5.26398e+06
ldpc_dec_eco1,die_area_um2,5.51333e+06
ldpc_dec_eco1,excepted_endpoints,5282
ldpc_dec_eco1,exceptions,17
ldpc_dec_eco1,hold_slack_ns,0.143941
ldpc_dec_eco1,max_delays_ns,94.9998
ldpc_dec_eco1,pass_overhead_cycles,4.575
ldpc_dec_eco1,period_ns,6.6666
ldpc_dec_eco1,power_mw,222.233
ldpc_dec_eco1,setup_slack_ns,0.284114
ldpc_dec_eco1,synth_cells,93673
ldpc_dec_eco1,timed_endpoints,106503
ldpc_dec_eco1,wire_length_um,1.30467e+07
ldpc_dec_eco2,bench_clean_frame_cycles,69
ldpc_dec_eco2,bench_cycles,2636
ldpc_dec_eco2,bench_pairs,40
ldpc_dec_eco2,bench_pass_cycles,31
ldpc_dec_eco2,bench_workload_end_ns,72143
ldpc_dec_eco2,bench_workload_start_ns,1803
ldpc_dec_eco2,cell_area_um2,2.20336e+06
ldpc_dec_eco2,core_area_um2,5.26398e+06
ldpc_dec_eco2,die_area_um2,5.51333e+06
ldpc_dec_eco2,excepted_endpoints,5282
ldpc_dec_eco2,exceptions,17
ldpc_dec_eco2,hold_slack_ns,0.143753
ldpc_dec_eco2,max_delays_ns,94.9998
ldpc_dec_eco2,pass_overhead_cycles,4.575
ldpc_dec_eco2,period_ns,6.6666
ldpc_dec_eco2,power_mw,222.292
ldpc_dec_eco2,setup_slack_ns,0.283994
ldpc_dec_eco2,synth_cells,93673
ldpc_dec_eco2,timed_endpoints,106503
ldpc_dec_eco2,wire_length_um,1.30696e+07
ldpc_dec_eco3,bench_clean_frame_cycles,69
ldpc_dec_eco3,bench_cycles,2636
ldpc_dec_eco3,bench_pairs,40
ldpc_dec_eco3,bench_pass_cycles,31
ldpc_dec_eco3,bench_workload_end_ns,72143
ldpc_dec_eco3,bench_workload_start_ns,1803
ldpc_dec_eco3,cell_area_um2,2.06406e+06
ldpc_dec_eco3,core_area_um2,5.26398e+06
ldpc_dec_eco3,die_area_um2,5.51333e+06
ldpc_dec_eco3,excepted_endpoints,5282
ldpc_dec_eco3,exceptions,17
ldpc_dec_eco3,hold_slack_ns,0.134889
ldpc_dec_eco3,max_delays_ns,94.9998
ldpc_dec_eco3,pass_overhead_cycles,4.575
ldpc_dec_eco3,period_ns,6.6666
ldpc_dec_eco3,power_mw,214.024
ldpc_dec_eco3,setup_slack_ns,0.275861
ldpc_dec_eco3,synth_cells,93673
ldpc_dec_eco3,timed_endpoints,106503
ldpc_dec_eco3,wire_length_um,1.2919e+07
ldpc_dec_eco4,bench_clean_frame_cycles,69
ldpc_dec_eco4,bench_cycles,2636
ldpc_dec_eco4,bench_pairs,40
ldpc_dec_eco4,bench_pass_cycles,31
ldpc_dec_eco4,bench_workload_end_ns,72143
ldpc_dec_eco4,bench_workload_start_ns,1803
ldpc_dec_eco4,cell_area_um2,2.06406e+06
ldpc_dec_eco4,core_area_um2,5.26398e+06
ldpc_dec_eco4,die_area_um2,5.51333e+06
ldpc_dec_eco4,excepted_endpoints,5282
ldpc_dec_eco4,exceptions,17
ldpc_dec_eco4,hold_slack_ns,0.134853
ldpc_dec_eco4,max_delays_ns,94.9998
ldpc_dec_eco4,pass_overhead_cycles,4.575
ldpc_dec_eco4,period_ns,6.6666
ldpc_dec_eco4,power_mw,214.022
ldpc_dec_eco4,setup_slack_ns,-1.24681
ldpc_dec_eco4,synth_cells,93779
ldpc_dec_eco4,timed_endpoints,106503
ldpc_dec_eco4,wire_length_um,1.29184e+07
