set flow_dir flow
source $flow_dir/settings.tcl

set results $::env(ECO_RESULTS)
set reports $results/reports
set_thread_count 8

foreach lef $lef_files {
  read_lef $lef
}
read_def $results/final.def
check_placement

# spare cells left by master: those whose inputs are all on a tie net
set spares [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ${spare_prefix}_* [$inst getName]] || [string match ${spare_prefix}_tielo_* [$inst getName]]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match ${spare_prefix}_low_* [[$iterm getNet] getName]])} {
      set free 0
    }
  }
  if {$free} {
    dict set spares [$inst getName] [[$inst getMaster] getName]
  }
}
set counts [dict create]
dict for {name master} $spares {
  dict incr counts $master
}
set report [open $reports/final_spares.rpt w]
dict for {master count} $counts {
  puts $report [format "%-22s %5d" $master $count]
}
close $report

set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells [list $tap_master {*}$fillers] $results/final.v

# stream and picture, as for release 1.1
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
