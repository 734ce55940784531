set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/timing.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count 8

read_db $results/route.odb
read_modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

proc extract {name} {
  global platform_dir results
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results/$name.spef
  read_spef $results/$name.spef
}

proc report_slack {file} {
  report_checks -path_delay max -corner slow -group_path_count 1 -format end > $file
  report_checks -path_delay min -corner slow -group_path_count 1 -format end >> $file
  report_checks -path_delay min -corner fast -group_path_count 1 -format end >> $file
  report_checks -path_delay min -corner shift_slow -group_path_count 1 -format end >> $file
  report_checks -path_delay min -corner shift_fast -group_path_count 1 -format end >> $file
  report_tns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
}

# misses on extracted wires
extract eco_before
report_slack $reports/eco_before.rpt
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts "eco: worst setup slack $setup_slack, worst hold slack $hold_slack"

# repair round
# only cells that the repair adds or resizes move, and only the nets that
# they touch are routed again
if {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
  set_dont_use $hold_delay_cells
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  write_db $results/eco_detailed.odb
  write_def $results/eco.def
  extract eco_after
  report_slack $reports/eco_after.rpt
  file rename -force $results/eco_detailed.odb $results/eco.odb
} else {
  puts "eco: nothing to repair"
  file delete -force $results/eco.def $results/eco_after.spef $reports/eco_after.rpt $reports/eco_drc.rpt
  write_db $results/eco.odb
}
