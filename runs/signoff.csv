name,figure,value
ilb_port_group,cell_area_um2,2807.44
ilb_port_group,core_area_um2,5906.47
ilb_port_group,die_area_um2,9866.43
ilb_port_group,excepted_endpoints,0
ilb_port_group,exceptions,2
ilb_port_group,hold_slack_ns,0.00745
ilb_port_group,period_ns,0.833
ilb_port_group,setup_slack_ns,0.014819
ilb_port_group,synth_cells,16907
ilb_port_group,timed_endpoints,18304
ilb_port_group,wire_length_um,182170
