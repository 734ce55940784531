set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/timing.tcl
source $flow_dir/scan.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

read_db $results/place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# port buffers
# every signal port meets a buffer of its own, so that its load and drive
# are those of one known cell. clock inputs are left to the trees.
buffer_ports -inputs -outputs -buffer_cell BUFx3_ASAP7_75t_SL
detailed_placement

# a net between a port and its one buffer is held, because setup repair
# may otherwise take the port buffer out while rebuffering the net, as it
# did on core_rst_n in a trial layout of the grade. scan_en keeps its
# enable tree and is left to repair.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [get_nets -of_objects $port]
  if {[llength [get_pins -of_objects $net]] == 1} {
    set_dont_touch $net
  }
}

# clock trees
# SLVT buffers keep the core_clk insertion delay well under its limit at the
# slow corner. the clock gates in front of the SRAM clock pins are ordinary
# sinks of the core_clk tree and are balanced with the registers around them.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_delay_buffer BUFx4_ASAP7_75t_SL
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr half
report_cts -out_file $reports/cts_tree.rpt

# lane trees matched to core_clk
# in shift the test clock drives all six trees, and a lane tree that ends
# earlier than core_clk breaks hold on every path between them. each lane
# clock gets a chain of buffers at its pin until its mean register latency
# at the slow corner meets that of core_clk, which the fast corner follows
# because the chain and the trees are built of the same cells.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set target [mean_clock_arrival core_clk slow]
foreach clock {rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk} {
  set pin [$block findBTerm $clock]
  set box [$pin getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] 3.0]
  set gap [expr {$target - [mean_clock_arrival $clock slow]}]
  set half_step 5.0
  while {$gap > $half_step} {
    set buffer [insert_buffer -net [[$pin getNet] getName] -buffer_cell $clock_delay_buffer \
      -location $location -buffer_name ${clock}_delay -net_name ${clock}_delay]
    set_dont_touch $buffer
    estimate_parasitics -placement
    set next_gap [expr {$target - [mean_clock_arrival $clock slow]}]
    set half_step [expr {($gap - $next_gap) / 2.0}]
    set gap $next_gap
  }
}
detailed_placement

# SRAM clock pins matched to the registers
# an SRAM's clock pin sits behind its wrapper's access gate, and a gate on an
# early leaf opens the core_clk skew, which counts the SRAM clock pins. an
# SRAM clock pin that the tree reaches more than the window before the latest
# register at the slow corner gets buffers in front of it until it is
# inside. the window leaves 20 ps for routing, which brought one SRAM clock
# pin 27 ps nearer the start of the skew than this estimate (run x3).
proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r (\S+):(\S+) } $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

set sram_clock_window 60.0
set sram_delay_buffers 0
estimate_parasitics -placement
set latest 0.0
foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set latest [expr {max($latest, [slow_arrival $pin])}]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set sram_pin [get_pins [$inst getName]/clk]
  set arrival [slow_arrival $sram_pin]
  set count 0
  while {$latest - $arrival > $sram_clock_window} {
    set driver [[lindex [net_driver [[$inst findITerm clk] getNet]] 1] getInst]
    set box [$driver getBBox]
    set location [list [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] \
      [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]]
    set buffer [insert_buffer -load_pins $sram_pin -buffer_cell $clock_delay_buffer \
      -location $location -buffer_name sram_clock_delay -net_name sram_clock_delay]
    set_dont_touch $buffer
    estimate_parasitics -placement
    set previous $arrival
    set arrival [slow_arrival $sram_pin]
    incr count
    if {$arrival <= $previous || $count > 8} {
      error "cts: [$inst getName] clock at $arrival ps after $count buffers"
    }
  }
  incr sram_delay_buffers $count
  puts [format "cts: %s clock at %.1f ps, latest register %.1f ps, %d buffers" [$inst getName] $arrival $latest $count]
}
if {$sram_delay_buffers > 0} {
  detailed_placement
}

# scan chains along the trees
# the chains were stitched by location before the trees existed, so that
# most shift paths ran between flip-flops on different leaf buffers, often
# behind different clock gates, and carried the skew and on-chip variation of
# some 200 ps of uncommon clock path at the fast corner: they took about ten
# thousand of the hold repairs' delay cells. each chain's segments now follow
# their clock tree, with the same flip-flops, ends and lockup latches.
restitch_scan_chains $scan_chains $lockup_master

# port budgets follow the tree
# the constraints place the port delays at the mean clock arrival of the
# registers once the tree is built, so they are read again, in both modes
read_modes
add_sram_hold_margin
estimate_parasitics -placement
report_clock_latency -corner slow > $reports/cts_latency.rpt
report_clock_latency -corner fast >> $reports/cts_latency.rpt
write_db $results/cts_tree.odb

# setup repair
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement

# hold repair, with the delay cells
unset_dont_use $hold_delay_cells
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin {*}$hold_repair_options
set_dont_use $hold_delay_cells
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_design_area > $reports/cts_area.rpt
foreach scene {slow fast} {
  report_clock_latency -corner $scene >> $reports/cts_area.rpt
}
report_checks -path_delay max -corner slow -group_path_count 1 -format end > $reports/cts_slack.rpt
report_checks -path_delay min -corner slow -group_path_count 1 -format end >> $reports/cts_slack.rpt
report_checks -path_delay min -corner fast -group_path_count 1 -format end >> $reports/cts_slack.rpt
report_checks -path_delay min -corner shift_slow -group_path_count 1 -format end >> $reports/cts_slack.rpt
report_checks -path_delay min -corner shift_fast -group_path_count 1 -format end >> $reports/cts_slack.rpt
report_tns >> $reports/cts_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {capacitance slew fanout} > $reports/cts_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {capacitance slew fanout} >> $reports/cts_paths.rpt

write_verilog -remove_cells $tap_master $results/cts.v
write_db $results/cts.odb
