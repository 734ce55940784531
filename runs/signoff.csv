name,figure,value
fip_port,bench_cell_latency_cycles,13.65
fip_port,bench_control_access_cycles,3.5
fip_port,bench_egress_cycles_per_cell,3.548
fip_port,bench_grant_field_gap_cycles,77
fip_port,bench_grant_to_cell_cycles,577.3
fip_port,bench_ingress_cycles_per_cell,3.616
fip_port,bench_new_grant_cycles,26.9
fip_port,bench_new_grant_flagged_cycles,26.4
fip_port,bench_overtaken_total_steps,13
fip_port,bench_own_grant_to_cell_cycles,2149
fip_port,bench_repeated_grant_cycles,23.6
fip_port,bench_single_destination_cycles_per_cell,3.509
fip_port,bench_single_source_cycles_per_cell,4.595
fip_port,cell_area_um2,14098.7
fip_port,core_area_um2,57601.9
fip_port,die_area_um2,59819.5
fip_port,excepted_endpoints,2470
fip_port,exceptions,27
fip_port,hold_slack_ns,0.005204
fip_port,max_delays_ns,12.742
fip_port,period_ns,1
fip_port,power_mw,81.469
fip_port,setup_slack_ns,0.119382
fip_port,synth_cells,66268
fip_port,timed_endpoints,125937
fip_port,wire_length_um,706245
fip_port_1100,bench_cell_latency_cycles,13.97
fip_port_1100,bench_control_access_cycles,4.1
fip_port_1100,bench_egress_cycles_per_cell,3.558
fip_port_1100,bench_grant_field_gap_cycles,92.9
fip_port_1100,bench_grant_to_cell_cycles,630.3
fip_port_1100,bench_ingress_cycles_per_cell,3.628
fip_port_1100,bench_new_grant_cycles,28.3
fip_port_1100,bench_new_grant_flagged_cycles,27.4
fip_port_1100,bench_overtaken_total_steps,15
fip_port_1100,bench_own_grant_to_cell_cycles,2165.9
fip_port_1100,bench_repeated_grant_cycles,25.9
fip_port_1100,bench_single_destination_cycles_per_cell,3.513
fip_port_1100,bench_single_source_cycles_per_cell,5.206
fip_port_1100,cell_area_um2,14144.2
fip_port_1100,core_area_um2,57601.9
fip_port_1100,die_area_um2,59819.5
fip_port_1100,excepted_endpoints,2470
fip_port_1100,exceptions,27
fip_port_1100,hold_slack_ns,0.006931
fip_port_1100,max_delays_ns,13.651
fip_port_1100,period_ns,0.909
fip_port_1100,power_mw,83.8767
fip_port_1100,setup_slack_ns,0.026373
fip_port_1100,synth_cells,67085
fip_port_1100,timed_endpoints,125942
fip_port_1100,wire_length_um,712023
fip_port_1100_eco1,bench_cell_latency_cycles,13.9
fip_port_1100_eco1,bench_control_access_cycles,4.1
fip_port_1100_eco1,bench_egress_cycles_per_cell,3.554
fip_port_1100_eco1,bench_grant_to_cell_cycles,617.3
fip_port_1100_eco1,bench_ingress_cycles_per_cell,3.631
fip_port_1100_eco1,bench_overtaken_total_steps,15
fip_port_1100_eco1,bench_own_grant_to_cell_cycles,2169
fip_port_1100_eco1,bench_single_destination_cycles_per_cell,3.513
fip_port_1100_eco1,bench_single_source_cycles_per_cell,5.206
fip_port_1100_eco1,cell_area_um2,14014.4
fip_port_1100_eco1,core_area_um2,57601.9
fip_port_1100_eco1,die_area_um2,59819.5
fip_port_1100_eco1,excepted_endpoints,2470
fip_port_1100_eco1,exceptions,27
fip_port_1100_eco1,hold_slack_ns,0.006322
fip_port_1100_eco1,max_delays_ns,13.651
fip_port_1100_eco1,period_ns,0.909
fip_port_1100_eco1,power_mw,83.8002
fip_port_1100_eco1,setup_slack_ns,0.021799
fip_port_1100_eco1,synth_cells,65264
fip_port_1100_eco1,timed_endpoints,125303
fip_port_1100_eco1,wire_length_um,710028
fip_port_eco1,bench_cell_latency_cycles,13.64
fip_port_eco1,bench_control_access_cycles,3.5
fip_port_eco1,bench_egress_cycles_per_cell,3.541
fip_port_eco1,bench_grant_to_cell_cycles,501.5
fip_port_eco1,bench_ingress_cycles_per_cell,3.614
fip_port_eco1,bench_overtaken_total_steps,15
fip_port_eco1,bench_single_destination_cycles_per_cell,3.509
fip_port_eco1,bench_single_source_cycles_per_cell,4.601
fip_port_eco1,cell_area_um2,13933.4
fip_port_eco1,core_area_um2,57601.9
fip_port_eco1,die_area_um2,59819.5
fip_port_eco1,excepted_endpoints,2454
fip_port_eco1,exceptions,27
fip_port_eco1,hold_slack_ns,0.003159
fip_port_eco1,max_delays_ns,12.742
fip_port_eco1,period_ns,1
fip_port_eco1,power_mw,81.8702
fip_port_eco1,setup_slack_ns,0.046172
fip_port_eco1,synth_cells,65137
fip_port_eco1,timed_endpoints,125278
fip_port_eco1,wire_length_um,708571
fip_port_eco2,bench_cell_latency_cycles,13.64
fip_port_eco2,bench_control_access_cycles,3.5
fip_port_eco2,bench_egress_cycles_per_cell,3.541
fip_port_eco2,bench_grant_to_cell_cycles,501.5
fip_port_eco2,bench_ingress_cycles_per_cell,3.614
fip_port_eco2,bench_overtaken_total_steps,15
fip_port_eco2,bench_single_destination_cycles_per_cell,3.509
fip_port_eco2,bench_single_source_cycles_per_cell,4.601
fip_port_eco2,cell_area_um2,13933.4
fip_port_eco2,core_area_um2,57601.9
fip_port_eco2,die_area_um2,59819.5
fip_port_eco2,excepted_endpoints,2454
fip_port_eco2,exceptions,27
fip_port_eco2,hold_slack_ns,0.003447
fip_port_eco2,max_delays_ns,12.742
fip_port_eco2,period_ns,1
fip_port_eco2,power_mw,81.8721
fip_port_eco2,setup_slack_ns,0.046172
fip_port_eco2,synth_cells,65207
fip_port_eco2,timed_endpoints,125283
fip_port_eco2,wire_length_um,709140
fip_port_eco3,bench_cell_latency_cycles,13.43
fip_port_eco3,bench_control_access_cycles,3.5
fip_port_eco3,bench_egress_cycles_per_cell,3.549
fip_port_eco3,bench_grant_to_cell_cycles,562.4
fip_port_eco3,bench_ingress_cycles_per_cell,3.619
fip_port_eco3,bench_overtaken_total_steps,11
fip_port_eco3,bench_own_grant_to_cell_cycles,2045.2
fip_port_eco3,bench_single_destination_cycles_per_cell,3.509
fip_port_eco3,bench_single_source_cycles_per_cell,4.595
fip_port_eco3,cell_area_um2,13933.4
fip_port_eco3,core_area_um2,57601.9
fip_port_eco3,die_area_um2,59819.5
fip_port_eco3,excepted_endpoints,2470
fip_port_eco3,exceptions,27
fip_port_eco3,hold_slack_ns,0.003655
fip_port_eco3,max_delays_ns,12.742
fip_port_eco3,period_ns,1
fip_port_eco3,power_mw,81.8086
fip_port_eco3,setup_slack_ns,0.014571
fip_port_eco3,synth_cells,64895
fip_port_eco3,timed_endpoints,125303
fip_port_eco3,wire_length_um,713648
