set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

read_db $results/eco.odb

# fill
# every row is filled, since the kit's rule deck checks the wells of empty
# sites. each threshold flavour needs fillers of its own implant beside it.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement
report_design_area > $reports/final_area.rpt

# spare cells by master
set spares [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    dict incr spares [[$inst getMaster] getName]
  }
}
set report [open $reports/final_spares.rpt w]
dict for {master count} $spares {
  puts $report [format "%-22s %5d" $master $count]
}
close $report

write_def $results/final.def
write_verilog -remove_cells [list $tap_master {*}$fillers] $results/final.v

# stream and picture
# the cells keep the layout of the kit's GDS, and the SRAMs, which have
# none, stay black boxes
set cell_gds {}
foreach flavour {R L SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
exec klayout -zz \
  -rd tech=$platform_dir/KLayout/asap7.lyt \
  -rd layers=$platform_dir/KLayout/asap7.lyp \
  -rd lefs=[join [lmap lef $lef_files {file normalize $lef}] ,] \
  -rd cells=[join $cell_gds ,] \
  -rd def_file=[file normalize $results/final.def] \
  -rd top=$::env(DESIGN_NAME) \
  -rd blackbox=fakeram7_.* \
  -rd out=[file normalize $results/final.gds] \
  -rd picture=[file normalize $results/final.png] \
  -rd width=1600 \
  -r $flow_dir/stream.py >@ stdout 2>@ stderr

write_db $results/final.odb
