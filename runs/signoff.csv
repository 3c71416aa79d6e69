name,figure,value
ilb_cluster,bench_descriptors_per_cycle,15.9692
ilb_cluster,bench_idle_end_ns,3834.7
ilb_cluster,bench_idle_start_ns,2585.2
ilb_cluster,bench_lane_to_pipe_cycles,24
ilb_cluster,bench_occupancy_to_choice_cycles,5
ilb_cluster,bench_partial_end_ns,2485.3
ilb_cluster,bench_partial_start_ns,1632.3
ilb_cluster,bench_stall_ready_pipe_cycles,12
ilb_cluster,bench_window_end_ns,3971.7
ilb_cluster,bench_window_start_ns,559.8
ilb_cluster,cell_area_um2,8806.68
ilb_cluster,core_area_um2,146677
ilb_cluster,die_area_um2,148495
ilb_cluster,excepted_endpoints,583
ilb_cluster,exceptions,18
ilb_cluster,hold_slack_ns,0.005857
ilb_cluster,max_delays_ns,10.833
ilb_cluster,period_ns,0.833
ilb_cluster,power_mw,381.315
ilb_cluster,setup_slack_ns,0.005254
ilb_cluster,synth_cells,49441
ilb_cluster,timed_endpoints,50618
ilb_cluster,wire_length_um,1.62508e+06
ilb_port_group,bench_descriptors_per_cycle,15.9692
ilb_port_group,bench_idle_end_ns,3834.7
ilb_port_group,bench_idle_start_ns,2585.2
ilb_port_group,bench_lane_to_pipe_cycles,24
ilb_port_group,bench_occupancy_to_choice_cycles,5
ilb_port_group,bench_partial_end_ns,2485.3
ilb_port_group,bench_partial_start_ns,1632.3
ilb_port_group,bench_stall_ready_pipe_cycles,12
ilb_port_group,bench_window_end_ns,3971.7
ilb_port_group,bench_window_start_ns,559.8
ilb_port_group,cell_area_um2,2774.3
ilb_port_group,core_area_um2,5906.47
ilb_port_group,die_area_um2,9866.43
ilb_port_group,excepted_endpoints,0
ilb_port_group,exceptions,1
ilb_port_group,hold_slack_ns,0.007211
ilb_port_group,period_ns,0.833
ilb_port_group,power_mw,43.8062
ilb_port_group,setup_slack_ns,0.009246
ilb_port_group,synth_cells,16100
ilb_port_group,timed_endpoints,22262
ilb_port_group,wire_length_um,180859
