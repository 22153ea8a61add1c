name,figure,value
courser_tfe,bench_block_cycles,256
courser_tfe,bench_update_latency_ns,114.681
courser_tfe,cell_area_um2,8061.88
courser_tfe,core_area_um2,70575.4
courser_tfe,die_area_um2,71749.5
courser_tfe,excepted_endpoints,5324
courser_tfe,exceptions,18
courser_tfe,hold_slack_ns,-0.251907
courser_tfe,max_delays_ns,0.445
courser_tfe,period_ns,0.889
courser_tfe,power_mw,190.951
courser_tfe,setup_slack_ns,-0.190724
courser_tfe,synth_cells,40422
courser_tfe,timed_endpoints,66496
courser_tfe,wire_length_um,466321
tfe_lane,bench_block_cycles,256
tfe_lane,bench_update_latency_ns,114.681
tfe_lane,cell_area_um2,2676.01
tfe_lane,core_area_um2,4624.72
tfe_lane,die_area_um2,5010.1
tfe_lane,excepted_endpoints,678
tfe_lane,exceptions,23
tfe_lane,hold_slack_ns,0.008754
tfe_lane,max_delays_ns,0.444
tfe_lane,period_ns,0.889
tfe_lane,power_mw,13.8092
tfe_lane,setup_slack_ns,0.016105
tfe_lane,synth_cells,19602
tfe_lane,timed_endpoints,7978
tfe_lane,wire_length_um,103581
