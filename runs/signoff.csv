name,figure,value
tpmi_sel,bench_lanes,2
tpmi_sel,bench_ue_cycles,12544
tpmi_sel,cell_area_um2,15296.1
tpmi_sel,core_area_um2,47311.1
tpmi_sel,die_area_um2,47311.1
tpmi_sel,excepted_endpoints,34
tpmi_sel,exceptions,12
tpmi_sel,hold_slack_ns,0.012717
tpmi_sel,lane_cycles_per_ue,25088
tpmi_sel,max_delays_ns,0.678168
tpmi_sel,period_ns,0.678168
tpmi_sel,power_mw,125.892
tpmi_sel,setup_slack_ns,0.023429
tpmi_sel,synth_cells,82537
tpmi_sel,timed_endpoints,82598
tpmi_sel,wire_length_um,567028
