set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl

read_db $::env(RESULTS_DIR)/floorplan.odb
foreach lib $slow_lib_files {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

# global placement
global_placement -timing_driven -density $place_density
write_db $results/place_global.odb
report_design_area > $reports/place_global_area.rpt

# scan chains
stitch_scan_chains $scan_chains $lockup_master $scan_enable_fanout $scan_enable_buffer
write_db $results/place_scan.odb

# spare cells
source $flow_dir/spares.tcl

# electrical repair
estimate_parasitics -placement
repair_design
write_db $results/place_repair.odb

# detailed placement
detailed_placement
check_placement

# supplies and macros that sign-off would refuse
set block [ord::get_db_block]
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "place: $net is not connected in one piece"
  }
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: macro [$inst getName] is not fixed inside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "place: macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# reports
report_design_area > $reports/place_area.rpt
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -format end > $reports/place_slack.rpt
report_tns >> $reports/place_slack.rpt
report_checks -path_delay max -group_path_count 5 -fields {capacitance slew fanout} > $reports/place_paths.rpt

write_verilog -remove_cells $tap_master $results/place.v
write_def $results/place.def
write_db $results/place.odb

# a trial route for the congestion report; the database above has no routes
tee -file $reports/place_congestion.rpt {global_route -allow_congestion -verbose}
