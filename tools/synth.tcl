lassign $argv out_dir elastic_depth sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count 4

# slow corner, macros last because the first library sets the units
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $platform/lef/fakeram7_256x256.lef
read_lef -library $platform/lef/fakeram7_256x32.lef

# cells barred
# DFFHQx4 and DFFLQx4 have no scan twin for the swap after the floorplan, and
# no scan flip-flop has a set or clear. Scan flip-flops come from that swap
# and clock gates only from the RTL. The RVT XOR2 and XNOR2 have an arc at the
# fast corner that their slow view lacks, which a timer with both corners
# loaded drops.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
  SDF* ICG*
  XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R
}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers keep their RTL names and polarity for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top fip_port -parameter ELASTIC_DEPTH=$elastic_depth {*}$sources
link_design

# clock gates of the wrapper stay, enabled or not
set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

write_netlist $out_dir/fip_port.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -group_path_count 5 -format end > $out_dir/endpoints.txt
report_checks -path_count 1 > $out_dir/worst_path.txt

# cell figures
set total 0
set slvt 0
set buffers 0
set ties 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} continue
  incr total
  if {[string match *_SL $master]} { incr slvt }
  if {[string match TIE* $master]} { incr ties }
  if {[get_property $cell is_buffer]} { incr buffers }
}
set share [expr {100.0 * $slvt / $total}]
set figures [open $out_dir/figures.txt w]
puts $figures "elastic_depth $elastic_depth"
puts $figures "cells $total"
puts $figures "logic_cells [expr {$total - $buffers - $ties}]"
puts $figures "buffers $buffers"
puts $figures "ties $ties"
puts $figures "slvt_cells $slvt"
puts $figures [format "slvt_pct %.1f" $share]
close $figures

if {$share > 32.0} {
  error [format "SLVT is %.1f%% of the cells, over the 32%% limit" $share]
}
