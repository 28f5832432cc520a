name,figure,value
balclutha_npu,bench_busy_end_ns,640776
balclutha_npu,bench_busy_start_ns,581845
balclutha_npu,bench_columns,8
balclutha_npu,bench_frame_cycles,8417
balclutha_npu,bench_idle_end_ns,647250
balclutha_npu,bench_idle_start_ns,641250
balclutha_npu,cell_area_um2,8670.19
balclutha_npu,core_area_um2,34983
balclutha_npu,die_area_um2,36720.2
balclutha_npu,excepted_endpoints,340
balclutha_npu,exceptions,16
balclutha_npu,frame_cycles_times_columns,67336
balclutha_npu,hold_slack_ns,0.003105
balclutha_npu,max_delays_ns,11
balclutha_npu,period_ns,1
balclutha_npu,power_mw,40.982
balclutha_npu,setup_slack_ns,0.015181
balclutha_npu,synth_cells,62981
balclutha_npu,timed_endpoints,36682
balclutha_npu,wire_length_um,681459
