name,figure,value
tpmi_sel,bench_lanes,2
tpmi_sel,bench_ue_cycles,12544
tpmi_sel,cell_area_um2,15738
tpmi_sel,core_area_um2,48540.9
tpmi_sel,die_area_um2,48540.9
tpmi_sel,excepted_endpoints,34
tpmi_sel,exceptions,12
tpmi_sel,hold_slack_ns,0.010485
tpmi_sel,lane_cycles_per_ue,25088
tpmi_sel,max_delays_ns,0.678168
tpmi_sel,period_ns,0.678168
tpmi_sel,power_mw,75.3434
tpmi_sel,setup_slack_ns,0.075074
tpmi_sel,synth_cells,88338
tpmi_sel,timed_endpoints,83972
tpmi_sel,wire_length_um,571045
tpmi_sel_1597,bench_lanes,2
tpmi_sel_1597,bench_ue_cycles,12544
tpmi_sel_1597,cell_area_um2,15738
tpmi_sel_1597,core_area_um2,48540.9
tpmi_sel_1597,die_area_um2,48540.9
tpmi_sel_1597,excepted_endpoints,34
tpmi_sel_1597,exceptions,12
tpmi_sel_1597,hold_slack_ns,0.010485
tpmi_sel_1597,lane_cycles_per_ue,25088
tpmi_sel_1597,max_delays_ns,0.626001
tpmi_sel_1597,period_ns,0.626001
tpmi_sel_1597,power_mw,80.1559
tpmi_sel_1597,setup_slack_ns,0.022907
tpmi_sel_1597,synth_cells,88338
tpmi_sel_1597,timed_endpoints,83972
tpmi_sel_1597,wire_length_um,571045
