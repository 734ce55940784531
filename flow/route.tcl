set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/timing.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count 8

read_db $results/cts.odb
read_modes
add_sram_hold_margin
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# global routing
# a quarter of every layer is kept back for the detailed router, as in the
# kit's own flow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 1 -format end > $reports/route_global_slack.rpt
report_tns >> $reports/route_global_slack.rpt

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_repair_options
set_dont_use $hold_delay_cells
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 1 -format end >> $reports/route_global_slack.rpt
report_checks -path_delay min -corner slow -group_path_count 1 -format end >> $reports/route_global_slack.rpt
report_checks -path_delay min -corner fast -group_path_count 1 -format end >> $reports/route_global_slack.rpt
report_checks -path_delay min -corner shift_slow -group_path_count 1 -format end >> $reports/route_global_slack.rpt
report_checks -path_delay min -corner shift_fast -group_path_count 1 -format end >> $reports/route_global_slack.rpt
report_tns >> $reports/route_global_slack.rpt
report_design_area > $reports/route_global_area.rpt
write_db $results/route_global.odb

# detailed routing
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# the database and DEF are written before extraction, which drops the
# router's metal patches. the database takes its stage name once the
# reports below are written.
write_db $results/route_detailed.odb
write_def $results/route.def
write_verilog -remove_cells $tap_master $results/route.v

# antennas
# the kit's technology LEF holds no antenna rules, so this check stands
# for the rules of any later kit
check_antennas -report_file $reports/route_antennas.rpt

# reports on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
report_design_area > $reports/route_area.rpt
foreach scene {slow fast} {
  report_clock_latency -scenes $scene >> $reports/route_area.rpt
}
report_checks -path_delay max -corner slow -group_path_count 1 -format end > $reports/route_slack.rpt
report_checks -path_delay min -corner slow -group_path_count 1 -format end >> $reports/route_slack.rpt
report_checks -path_delay min -corner fast -group_path_count 1 -format end >> $reports/route_slack.rpt
report_checks -path_delay min -corner shift_slow -group_path_count 1 -format end >> $reports/route_slack.rpt
report_checks -path_delay min -corner shift_fast -group_path_count 1 -format end >> $reports/route_slack.rpt
report_tns >> $reports/route_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {capacitance slew fanout} > $reports/route_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {capacitance slew fanout} >> $reports/route_paths.rpt

file rename -force $results/route_detailed.odb $results/route.odb
