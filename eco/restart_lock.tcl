set flow_dir flow
source $flow_dir/settings.tcl
source eco/lookup.tcl

set start $::env(ECO_START)
set results $::env(ECO_RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count 8

read_db $start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used {}
set released {}
set changed [dict create]
set groups [spare_groups $spare_prefix $spare_groups]

# restart_quiet's next state
# (A1 | A2) & B, with A1 | A2 = reset | not at the last count and
# B = reset | restart_quiet
set quiet [instance "u_restart.restart_quiet\$_SDFFE_PP1P_"]
set quiet_next [driver [pin_net $quiet D]]
expect_master $quiet_next OA21* "restart_quiet's next state"
set quiet_next [$quiet_next getInst]
set not_last_a [pin_net $quiet_next A1]
set not_last_b [pin_net $quiet_next A2]
set kept [driver [pin_net $quiet_next B]]
expect_master $kept OR2* "restart_quiet's hold term"

# the reset, active high, is the core reset synchronizer's QN or a copy of
# it. it must reach both OR terms of the next state.
set sync_out [pin_net [instance "u_core_reset_sync.g_sync.stage\[2\]\$_DFF_P_"] QN]
set reset_nets {}
foreach item [buffer_tree $sync_out] {
  lassign $item net inversions
  if {$inversions == 0} {
    lappend reset_nets $net
  }
}
set kept_inputs [list [pin_net [$kept getInst] A] [pin_net [$kept getInst] B]]
set last_inputs [lmap iterm [[[driver $not_last_b] getInst] getITerms] {
  if {![$iterm isInputSignal]} continue
  $iterm getNet
}]
set reset_in_kept 0
set reset_in_last 0
foreach net $reset_nets {
  if {[lsearch -exact $kept_inputs $net] >= 0} {
    set reset_in_kept 1
  }
  if {[lsearch -exact $last_inputs $net] >= 0} {
    set reset_in_last 1
  }
}
if {!$reset_in_kept || !$reset_in_last} {
  error "eco: the core reset does not reach both terms of restart_quiet's next state"
}

# of the reset's copies that may be routed again, the one nearest the flop
set quiet_point [centre [list $quiet]]
set reset {}
foreach net $reset_nets {
  if {![is_low $net]} {
    continue
  }
  set gap [distance [centre [list [[driver $net] getInst]]] $quiet_point]
  if {$reset eq "" || $gap < [lindex $reset 1]} {
    set reset [list $net $gap]
  }
}
if {$reset eq ""} {
  error "eco: no copy of the core reset lies below M5"
}
set reset [lindex $reset 0]
puts "eco: reset taken from [$reset getName]"

# lane inputs
# the buffered unlocked flags of release 1.2 and the inverse of PLANE_DOWN
set unlocked {}
set plane_up {}
for {set lane 0} {$lane < 4} {incr lane} {
  set lock_flop [instance "g_rx_lane\[$lane\].u_rx_lane.locked\$_SDFF_PP0_"]
  set net [named_net auto_down_unlocked_$lane]
  set source [driver $net]
  expect_master $source BUFx4* "auto_down_unlocked_$lane"
  if {[pin_net [$source getInst] A] ne [pin_net $lock_flop QN]} {
    error "eco: auto_down_unlocked_$lane is not the buffered QN of lane $lane's lock"
  }
  lappend unlocked $net
  lappend plane_up [pin_net [instance "u_registers.plane_down\[$lane\]\$_SDFFE_PP0P_"] QN]
}

# restart_flag's next state: (~Q & (F | A1)) | reset, an AO221 whose F is low
# at the last count of the flags while restart_quiet is high, and whose A1 is
# the low bits' term that restart_quiet's next state shares
set flag [instance "u_restart.restart_flag\$_SDFFE_PP1P_"]
set flag_next [driver [pin_net $flag D]]
expect_master $flag_next AO221* "restart_flag's next state"
set flag_next [$flag_next getInst]
set not_flag_end [pin_net $flag_next A2]
if {[pin_net $flag_next A1] ne [pin_net $flag_next B1] || [pin_net $flag_next B2] ne $not_last_a ||
    [lsearch -exact $reset_nets [pin_net $flag_next C]] < 0} {
  error "eco: restart_flag's next state does not share the low bits' term with restart_quiet's"
}
foreach net [list $not_last_a $not_last_b $not_flag_end {*}$unlocked {*}$plane_up] {
  expect_low $net
}

# clock and scan position of steps_done
# the spare nearest restart_quiet takes the core clock from the nearest leaf
# that may be routed again, and joins the scan chain ahead of a register on
# that leaf, so that shift mode needs no lockup latch
set logic_group [nearest_group $quiet_point SDFH*]
set flop [take $logic_group SDFH*]
set flop_point [centre [list $flop]]
set best {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match ${spare_prefix}_* [$inst getName]]} {
    continue
  }
  set clock [pin_net $inst CLK]
  if {![string match clknet_leaf_*_core_clk [$clock getName]] || ![is_low $clock]} {
    continue
  }
  set scan_in [pin_net $inst SI]
  set scan_enable [pin_net $inst SE]
  if {![is_low $scan_in] || ![is_low $scan_enable]} {
    continue
  }
  set gap [distance [centre [list $inst]] $flop_point]
  if {$best eq "" || $gap < [lindex $best 1]} {
    set best [list $inst $gap]
  }
}
if {$best eq ""} {
  error "eco: no register on a core clock leaf below M5"
}
set chain_next [lindex $best 0]
set clock_leaf [pin_net $chain_next CLK]
puts "eco: [$flop getName] clocked from [$clock_leaf getName], ahead of [$chain_next getName] on its chain,\
  [format %.1f [expr {[lindex $best 1] / double($dbu)}]] um away"

# ready: every lane locked or marked down by PLANE_DOWN. each AOI22 is low
# when one of its two lanes is neither, and the AO21's OR input stays on
# the tie net.
set ready_01 [new_net restart_ready_01]
set ready_23 [new_net restart_ready_23]
set ready [new_net restart_ready]
foreach pair {{0 1} {2 3}} net [list $ready_01 $ready_23] {
  lassign $pair first second
  set sources [list [[driver [lindex $unlocked $first]] getInst] [[driver [lindex $plane_up $first]] getInst] \
    [[driver [lindex $unlocked $second]] getInst] [[driver [lindex $plane_up $second]] getInst]]
  set gate [take [nearest_group [centre $sources] AOI22*] AOI22*]
  hook $gate A1 [lindex $unlocked $first]
  hook $gate A2 [lindex $plane_up $first]
  hook $gate B1 [lindex $unlocked $second]
  hook $gate B2 [lindex $plane_up $second]
  hook $gate Y $net
}

set gate [take $logic_group AO21*]
hook $gate A1 $ready_01
hook $gate A2 $ready_23
hook $gate Y $ready

# steps_done: next = ~((~steps_done | reset) & (A1 | A2)), which is
# ~reset & (steps_done | last count)
set steps_done_n [new_net steps_done_n]
set steps_done [new_net steps_done]
set steps_done_next [new_net steps_done_next]
set old_scan_in [pin_net $chain_next SI]
hook $flop CLK $clock_leaf
hook $flop D $steps_done_next
hook $flop QN $steps_done_n
hook $flop SI $old_scan_in
hook $flop SE [pin_net $chain_next SE]
hook $chain_next SI $steps_done_n

set gate [take $logic_group OAI22*]
hook $gate A1 $steps_done_n
hook $gate A2 $reset
hook $gate B1 $not_last_a
hook $gate B2 $not_last_b
hook $gate Y $steps_done_next

set gate [take $logic_group INV*]
hook $gate A $steps_done_n
hook $gate Y $steps_done

# the flags' last count while restart_quiet is high
set flag_end [new_net restart_flag_end]
set gate [take $logic_group NOR2*]
hook $gate A $not_flag_end
hook $gate B $not_last_a
hook $gate Y $flag_end

# restart_quiet falls once the steps are done and the lanes are ready, or
# at the flags' last count after the steps: its OA21 now takes
# ~((steps_done_next & ready) | (steps_done & flag end)) and the reset
set wait_held [new_net restart_wait_held]
set gate [take [nearest_group $quiet_point AOI22*] AOI22*]
hook $gate A1 $steps_done_next
hook $gate A2 $ready
hook $gate B1 $steps_done
hook $gate B2 $flag_end
hook $gate Y $wait_held
hook $quiet_next A1 $wait_held
hook $quiet_next A2 $reset

foreach net [lsort -unique $released] {
  $net setDoNotTouch 1
}

# every net to route again must have been on M4 or below
dict for {name net} $changed {
  expect_low $net
}

# spares used
set report [open $reports/eco_spares.rpt w]
foreach inst $used {
  lassign [centre [list $inst]] x y
  puts $report [format "%-20s %-22s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
close $report
puts "eco: [llength $used] spares used"

# the changed nets lose their wires and are routed in a session of their own
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set report [open $reports/eco_nets.rpt w]
puts $report [join [lsort [dict keys $changed]] \n]
close $report
puts "eco: [dict size $changed] nets to route again"

write_db $results/eco_edit.odb
write_def $results/eco_edit.def
