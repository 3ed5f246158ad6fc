name,figure,value
tpmi_sel,bench_lanes,2
tpmi_sel,bench_ue_cycles,12544
tpmi_sel,cell_area_um2,15158
tpmi_sel,core_area_um2,47311.1
tpmi_sel,die_area_um2,47311.1
tpmi_sel,excepted_endpoints,4236
tpmi_sel,exceptions,14
tpmi_sel,hold_slack_ns,0.013228
tpmi_sel,lane_cycles_per_ue,25088
tpmi_sel,max_delays_ns,0.678168
tpmi_sel,multicycles,1
tpmi_sel,period_ns,0.678168
tpmi_sel,power_mw,127.698
tpmi_sel,setup_slack_ns,0.012982
tpmi_sel,synth_cells,82537
tpmi_sel,timed_endpoints,82598
tpmi_sel,wire_length_um,559941
