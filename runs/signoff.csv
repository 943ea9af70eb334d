name,figure,value
gbs_partition,bench_pass1_end_ns,23050.7
gbs_partition,bench_pass1_end_to_end_rows_per_cycle,3.724
gbs_partition,bench_pass1_rows_per_cycle,4
gbs_partition,bench_pass1_start_ns,15405.2
gbs_partition,bench_pass2_address_order_rows_per_cycle,0.529
gbs_partition,bench_pass2_bucket_cycles,1586
gbs_partition,bench_pass2_interleaved_rows_per_cycle,1.726
gbs_partition,cell_area_um2,8525.96
gbs_partition,core_area_um2,24239.5
gbs_partition,die_area_um2,24239.5
gbs_partition,excepted_endpoints,0
gbs_partition,exceptions,2
gbs_partition,hold_slack_ns,0.010862
gbs_partition,period_ns,0.869
gbs_partition,power_mw,55.9648
gbs_partition,setup_slack_ns,0.047285
gbs_partition,synth_cells,46071
gbs_partition,timed_endpoints,50916
gbs_partition,wire_length_um,520206
gbs_partition_g125,bench_pass1_end_ns,21441.2
gbs_partition_g125,bench_pass1_end_to_end_rows_per_cycle,3.724
gbs_partition_g125,bench_pass1_rows_per_cycle,4
gbs_partition_g125,bench_pass1_start_ns,14402.8
gbs_partition_g125,bench_pass2_address_order_rows_per_cycle,0.529
gbs_partition_g125,bench_pass2_bucket_cycles,1586
gbs_partition_g125,bench_pass2_interleaved_rows_per_cycle,1.726
gbs_partition_g125,cell_area_um2,8556.17
gbs_partition_g125,core_area_um2,24239.5
gbs_partition_g125,die_area_um2,24239.5
gbs_partition_g125,excepted_endpoints,0
gbs_partition_g125,exceptions,2
gbs_partition_g125,hold_slack_ns,0.009923
gbs_partition_g125,period_ns,0.8
gbs_partition_g125,power_mw,56.7173
gbs_partition_g125,setup_slack_ns,0.030469
gbs_partition_g125,synth_cells,45916
gbs_partition_g125,timed_endpoints,50916
gbs_partition_g125,wire_length_um,514455
gbs_top,bench_pass1_end_ns,23050.7
gbs_top,bench_pass1_end_to_end_rows_per_cycle,3.724
gbs_top,bench_pass1_rows_per_cycle,4
gbs_top,bench_pass1_start_ns,15405.2
gbs_top,bench_pass2_address_order_rows_per_cycle,0.529
gbs_top,bench_pass2_bucket_cycles,1586
gbs_top,bench_pass2_interleaved_rows_per_cycle,1.726
gbs_top,cell_area_um2,9901.32
gbs_top,core_area_um2,143511
gbs_top,die_area_um2,143511
gbs_top,excepted_endpoints,576
gbs_top,exceptions,22
gbs_top,hold_slack_ns,0.011937
gbs_top,max_delays_ns,0.869
gbs_top,period_ns,0.869
gbs_top,power_mw,268.877
gbs_top,setup_slack_ns,0.010185
gbs_top,synth_cells,25170
gbs_top,timed_endpoints,53958
gbs_top,wire_length_um,1.37537e+06
gbs_top_g125,bench_pass1_end_ns,21441.2
gbs_top_g125,bench_pass1_end_to_end_rows_per_cycle,3.724
gbs_top_g125,bench_pass1_rows_per_cycle,4
gbs_top_g125,bench_pass1_start_ns,14402.8
gbs_top_g125,bench_pass2_address_order_rows_per_cycle,0.529
gbs_top_g125,bench_pass2_bucket_cycles,1586
gbs_top_g125,bench_pass2_interleaved_rows_per_cycle,1.726
gbs_top_g125,cell_area_um2,9323.33
gbs_top_g125,core_area_um2,143511
gbs_top_g125,die_area_um2,143511
gbs_top_g125,excepted_endpoints,576
gbs_top_g125,exceptions,14
gbs_top_g125,hold_slack_ns,0.011931
gbs_top_g125,max_delays_ns,0.8
gbs_top_g125,period_ns,0.8
gbs_top_g125,power_mw,273.663
gbs_top_g125,setup_slack_ns,0.009301
gbs_top_g125,synth_cells,25686
gbs_top_g125,timed_endpoints,54058
gbs_top_g125,wire_length_um,1.11019e+06
