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

# the restart's registers. steps_done is a spare flip-flop where an earlier
# change added it, named in ECO_REGISTERS as INSTANCE=REGISTER
set steps_done ""
set registers [expr {[info exists ::env(ECO_REGISTERS)] ? $::env(ECO_REGISTERS) : ""}]
foreach item [split [string trim $registers]] {
  lassign [split $item =] name register
  if {$register eq "u_restart.steps_done"} {
    set steps_done [instance $name]
  }
}
if {$steps_done eq ""} {
  set steps_done [instance "u_restart.steps_done\$_SDFFE_PP0P_"]
}
set quiet [instance "u_restart.restart_quiet\$_SDFFE_PP1P_"]
set flag [instance "u_restart.restart_flag\$_SDFFE_PP1P_"]
set counts [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} {instance "u_restart.count\[$bit\]\$_SDFFE_PP0P_"}]
set restart_point [centre [list $quiet $flag $steps_done {*}$counts]]

# the reset, active high, is the core reset synchronizer's QN
set reset_tree [buffer_tree [pin_net [instance "u_core_reset_sync.g_sync.stage\[2\]\$_DFF_P_"] QN]]

# the low copy of the reset of the given polarity nearest a point
proc reset_near {point inversions} {
  global reset_tree
  set best {}
  foreach item $reset_tree {
    lassign $item net parity
    if {$parity != $inversions || ![is_low $net]} {
      continue
    }
    set gap [distance [centre [list [[driver $net] getInst]]] $point]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $net $gap]
    }
  }
  if {$best eq ""} {
    error "eco: no copy of the core reset with $inversions inversions lies below M5"
  }
  lindex $best 0
}

# a register's output moves to a net of its own and keeps its scan path.
# the old net, with every other load, is then driven by new logic.
proc split_output {inst name} {
  set old [pin_net $inst QN]
  expect_low $old
  set scan [lmap iterm [loads $old] {
    if {[[$iterm getMTerm] getName] ne "SI"} continue
    set iterm
  }]
  set raw [new_net $name]
  hook $inst QN $raw
  foreach iterm $scan {
    hook [$iterm getInst] SI $raw
  }
  list $old $raw
}

# the SOURCE write: each bit of own_source takes an AO33 of the reset, the
# write's inverse and the register, or of the reset, the write and the data
set write_n {}
for {set bit 0} {$bit < 4} {incr bit} {
  set register [instance "u_registers.own_source\[$bit\]\$_SDFFE_PP0P_"]
  set next [driver [pin_net $register D]]
  expect_master $next AO33* "own_source\[$bit\]'s next state"
  set next [$next getInst]
  if {[pin_net $next A1] ne [pin_net $next B1]} {
    error "eco: own_source\[$bit\]'s next state does not gate both terms with one reset"
  }
  set enable [driver [pin_net $next B2]]
  expect_master $enable INV* "own_source\[$bit\]'s write"
  if {[pin_net [$enable getInst] A] ne [pin_net $next A2]} {
    error "eco: own_source\[$bit\]'s write and its inverse are not one net"
  }
  if {$write_n ne "" && [pin_net $next A2] ne $write_n} {
    error "eco: the bits of own_source take different writes"
  }
  set write_n [pin_net $next A2]
}
puts "eco: SOURCE write taken from [$write_n getName]"

# the scan chains: the chain of each register and each chain's length,
# followed from scan_in through buffers, inverters and lockup latches
proc chain_step {net} {
  set todo [list $net]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return $inst
      }
      if {([string match DLL* $master] && $pin eq "D") || [regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

set chain_of [dict create]
set chain_length [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set length 0
  set inst [chain_step [$bterm getNet]]
  while {$inst ne ""} {
    dict set chain_of [$inst getName] $chain
    incr length
    set inst [chain_step [pin_net $inst QN]]
  }
  dict set chain_length $chain $length
}
puts "eco: chain lengths [dict values $chain_length]"

# each new flip-flop takes the core clock leaf of the register nearest it, and
# joins one of the shortest scan chains ahead of a register of that chain,
# each flip-flop another chain, so that the chains stay within one register
# of each other. a leaf of the one core clock tree needs no lockup latch.
proc chain_flop {point {spare_weight 1}} {
  global block dbu spare_prefix chain_of chain_length
  global groups
  set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]

  # the free spare flip-flops nearest the point
  set near {}
  dict for {tie members} $groups {
    foreach inst $members {
      if {[string match SDFH* [[$inst getMaster] getName]] && [is_free $inst]} {
        lappend near [list $inst [distance [centre [list $inst]] $point]]
      }
    }
  }
  set near [lrange [lsort -real -index 1 $near] 0 23]

  # the registers that may lend their leaf, or take the new one ahead of
  # them on their chain. a synchronizer's stage is never the next register,
  # so that no chain runs into one.
  set leaves {}
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match ${spare_prefix}_* [$inst getName]]} {
      continue
    }
    set clock [pin_net $inst CLK]
    if {![string match clknet_leaf_*_core_clk [$clock getName]] || ![is_low $clock]} {
      continue
    }
    lappend leaves $inst
    if {[string match *_sync.* [$inst getName]] || ![dict exists $chain_of [$inst getName]]} {
      continue
    }
    if {[dict get $chain_length [dict get $chain_of [$inst getName]]] != $shortest} {
      continue
    }
    if {[is_low [pin_net $inst SI]] && [is_low [pin_net $inst SE]]} {
      lappend chained $inst
    }
  }

  # the spare with the least wire to the point, its leaf and its chain
  set best {}
  foreach candidate $near {
    lassign $candidate spare spare_gap
    set spare_point [centre [list $spare]]
    set leaf {}
    foreach inst $leaves {
      set gap [distance [centre [list $inst]] $spare_point]
      if {$leaf eq "" || $gap < [lindex $leaf 1]} {
        set leaf [list $inst $gap]
      }
    }
    set next {}
    foreach inst $chained {
      set gap [distance [centre [list $inst]] $spare_point]
      if {$next eq "" || $gap < [lindex $next 1]} {
        set next [list $inst $gap]
      }
    }
    if {$leaf eq "" || $next eq ""} {
      continue
    }
    set cost [expr {$spare_weight * $spare_gap + 2 * [lindex $leaf 1] + [lindex $next 1]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $spare {*}$leaf {*}$next]
    }
  }
  if {$best eq ""} {
    error "eco: no spare flip-flop near a core clock leaf and a register of a shortest chain below M5"
  }
  lassign $best cost flop leaf leaf_gap next next_gap
  take [list $flop] SDFH*
  set chain [dict get $chain_of [$next getName]]
  dict incr chain_length $chain

  # scan enable from the nearest register, whatever its clock
  set flop_point [centre [list $flop]]
  set enable {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match ${spare_prefix}_* [$inst getName]]} {
      continue
    }
    if {![is_low [pin_net $inst SE]]} {
      continue
    }
    set gap [distance [centre [list $inst]] $flop_point]
    if {$enable eq "" || $gap < [lindex $enable 1]} {
      set enable [list [pin_net $inst SE] $gap]
    }
  }
  set output [new_net [$flop getName]_qn]
  hook $flop CLK [pin_net $leaf CLK]
  hook $flop SE [lindex $enable 0]
  hook $flop QN $output

  # with a far register, the scan data crosses the gap through a buffer at
  # each end, which keeps both flip-flops' outputs fast
  if {$next_gap > 20 * $dbu} {
    hook $flop SI [gate_net BUF* [list A [pin_net $next SI]] [$flop getName]_scan_in [centre [list $next]]]
    hook $next SI [gate_net BUF* [list A $output] [$flop getName]_scan_out [centre [list $flop]]]
  } else {
    hook $flop SI [pin_net $next SI]
    hook $next SI $output
  }
  puts "eco: [$flop getName] clocked from [[pin_net $leaf CLK] getName] beside [$leaf getName],\
    [format %.1f [expr {$leaf_gap / double($dbu)}]] um away, and ahead of [$next getName] on chain $chain,\
    [format %.1f [expr {$next_gap / double($dbu)}]] um away"
  list $flop $output
}

# new logic, each cell from the group nearest its point that still has one
proc gate_on {pattern pins output {point ""}} {
  global restart_point
  if {$point eq ""} {
    set point $restart_point
  }
  set gate [take [nearest_group $point $pattern] $pattern]
  foreach {pin net} $pins {
    hook $gate $pin $net
  }
  hook $gate Y $output
  return $output
}

proc gate_net {pattern pins name {point ""}} {
  gate_on $pattern $pins [new_net $name] $point
}

# steps_held sits near restart_quiet, whose loads it joins, and takes its
# chain first. the transmit reset synchronizer's last stage moves to a spare
# among the restart's registers, which read it, and its old register becomes
# tx_enable, which drives the lanes from where it stands. a spare beside the
# synchronizer could be clocked only from a far leaf at 1100 MHz, since every
# leaf there has wires above M4, and then drove the lanes' clock gates late.
set tx_sync [instance "u_tx_reset_core_sync.g_sync.stage\[2\]\$_DFF_P_"]
set quiet_point [centre [list $quiet]]
lassign [chain_flop $quiet_point] held_flop held_n

# steps_held's scan path takes the buffer beside it before any other cell
# does, which keeps the load of its output small on the path to
# restart_quiet's loads
foreach iterm [loads $held_n] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    hook [$iterm getInst] SI [gate_net BUF* [list A $held_n] steps_held_scan [centre [list $held_flop]]]
  }
}

lassign [chain_flop $restart_point] started_flop started_chain
set write_point [centre [list [[driver $write_n] getInst]]]
lassign [chain_flop $restart_point] written_flop written_n
lassign [chain_flop $restart_point] stage_flop tx_reset
puts "eco: registers [$stage_flop getName]=u_tx_reset_core_sync.g_sync.stage\[2\]\
  [$tx_sync getName]=u_restart.tx_enable [$started_flop getName]=u_restart.started\
  [$held_flop getName]=u_restart.steps_held [$written_flop getName]=u_registers.source_written"

# a buffer beside started drives its loads among the restart's registers,
# across the block
set started_n [gate_net BUF* [list A $started_chain] restart_started_n [centre [list $started_flop]]]

# source_written: ~reset & (source_written | write)
# source_written sits with the restart's registers, which read it in the
# same cycle, and its next state beside the SOURCE write, which a buffer
# beside the register reaches
set written_far [gate_net BUF* [list A $written_n] source_written_n [centre [list $written_flop]]]
set reset [reset_near $write_point 0]
gate_on AOI22* [list A1 $reset A2 $reset B1 $written_far B2 $write_n] [new_net source_written_next] $write_point
hook $written_flop D [named_net source_written_next]

# restart_quiet's net gets a new driver
lassign [split_output $quiet restart_quiet_raw] running_n quiet_n
set steps_done_n [pin_net $steps_done QN]
expect_low $steps_done_n
set reset_n [reset_near $restart_point 1]

set quiet_true [gate_net INV* [list A $quiet_n] restart_quiet_true $quiet_point]

# the synchronizer's second stage feeds its new last stage alone, through
# a buffer beside it that drives the long wire
set tx_next [pin_net $tx_sync D]
expect_low $tx_next
hook $stage_flop D [gate_net BUF* [list A $tx_next] tx_reset_next_far [centre [list $tx_sync]]]
set tx_ready [gate_net INV* [list A $tx_reset] restart_tx_ready [centre [list $stage_flop]]]

# tx_free: the transmit side out of reset and no SOURCE write in the cycle
set tx_free [gate_net OA21* [list A1 $tx_ready B $write_n] restart_tx_free]

# unwritten: neither SOURCE written nor the steps' time over
set unwritten [gate_net OA21* [list A1 $written_n B $steps_done_n] restart_unwritten]

# started: ~reset & ((tx_free & (started | ~unwritten)) | (started & ~quiet))
set kept [gate_net NAND2* [list A $started_n B $unwritten] restart_start_kept]
set quiet_started [gate_net NOR2* [list A $quiet_true B $started_n] restart_quiet_started]
set any [gate_net AO21* [list A1 $tx_free A2 $kept B $quiet_started] restart_started_any]
set started_next [gate_net OA21* [list A1 $any B $reset_n] restart_started_next]
hook $started_flop D $started_next

# start: ~started & tx_ready & ~unwritten. steps_held is set from the
# release to the cycle after the start: ~(started_next & ~start)
set not_waiting [gate_net NAND2* [list A $started_n B $tx_ready] restart_not_waiting]
set no_start [gate_net AO21* [list A1 $not_waiting A2 $not_waiting B $unwritten] restart_no_start $quiet_point]
hook $held_flop D [gate_net NAND2* [list A $started_next B $no_start] steps_held_next $quiet_point]

# running: restart_quiet | steps_held, driven onto the old net of
# restart_quiet as its inverse, so every load of that register sees it
gate_on OA21* [list A1 $quiet_n B $held_n] $running_n $quiet_point

# the transmit lanes see a transmit reset until the start: tx_enable takes
# the synchronizer's output and started's next value
hook $tx_sync D [gate_net OA21* [list A1 $tx_ready B $started_next] tx_enable_next]

# once SOURCE is written or the bound has passed, count waits at zero until
# the start: a cell between each of its next states and its register keeps
# it while started | ~(source_written | steps_done), from two NANDs of
# registers. steps_done is cleared by the start itself.
set done_or_written [gate_net NAND2* [list A $written_n B $steps_done_n] restart_done_or_written]
set count_keep [gate_net NAND2* [list A $started_n B $done_or_written] restart_count_keep]
set gates {}
foreach register $counts {
  set old [pin_net $register D]
  set gate_output [gate_net OA21* [list A1 $old] [$old getName]_started [centre [list $register]]]
  hook $register D $gate_output
  lappend gates [[driver $gate_output] getInst]
}
set gates [lsort -real -index 1 [lmap gate $gates {list $gate [lindex [centre [list $gate]] 0]}]]
set keep_copy [gate_net BUF* [list A $count_keep] restart_count_keep_buffered [centre [lmap item $gates {lindex $item 0}]]]
for {set first 0} {$first < [llength $gates]} {incr first 4} {
  set chunk [lmap item [lrange $gates $first [expr {$first + 3}]] {lindex $item 0}]
  set copy [gate_net BUF* [list A $keep_copy] restart_count_keep_$first [centre $chunk]]
  foreach gate $chunk {
    hook $gate B $copy
  }
}
set old [pin_net $steps_done D]
hook $steps_done D [gate_net OA21* [list A1 $old B $no_start] [$old getName]_started [centre [list $steps_done]]]

# restart_flag stays set until the start, so the first block after it
# carries the flag
set old [pin_net $flag D]
hook $flag D [gate_net AO21* [list A1 $started_n A2 $started_n B $old] [$old getName]_started [centre [list $flag]]]

# LOSS_TIMEOUT resets to 4096: bit 11 is cleared and bit 12 set by the reset
set register [instance "u_registers.loss_timeout\[11\]\$_SDFFE_PP1P_"]
set old [pin_net $register D]
set point [centre [list $register]]
hook $register D [gate_net OA21* [list A1 $old B [reset_near $point 1]] loss_timeout_11_next $point]

set register [instance "u_registers.loss_timeout\[12\]\$_SDFFE_PP0P_"]
set old [pin_net $register D]
set point [centre [list $register]]
set reset [reset_near $point 0]
hook $register D [gate_net AO21* [list A1 $reset A2 $reset B $old] loss_timeout_12_next $point]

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
