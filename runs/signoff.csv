name,figure,value
tpmi_sel,bench_lanes,2
tpmi_sel,bench_ue_cycles,12544
tpmi_sel,cell_area_um2,17315.1
tpmi_sel,core_area_um2,52323.8
tpmi_sel,die_area_um2,52323.8
tpmi_sel,excepted_endpoints,34
tpmi_sel,exceptions,12
tpmi_sel,hold_slack_ns,0.010306
tpmi_sel,lane_cycles_per_ue,25088
tpmi_sel,max_delays_ns,0.678168
tpmi_sel,period_ns,0.678168
tpmi_sel,power_mw,154.844
tpmi_sel,setup_slack_ns,0.031652
tpmi_sel,synth_cells,102758
tpmi_sel,timed_endpoints,88036
tpmi_sel,wire_length_um,589124
