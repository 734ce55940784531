set flow_dir flow
source $flow_dir/settings.tcl

set start $::env(ECO_START)
set results $::env(ECO_RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count 8

read_db $start
set block [ord::get_db_block]

# lookups
# the change is described by the registers that keep their names and by
# the spares' groups. every lookup stops the script if the layout is not as
# expected, so a rebuilt release 1.1 that differs fails here.
proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc loads {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set iterm
  }
}

proc master_of {iterm} {
  [[$iterm getInst] getMaster] getName
}

# the one load of a net on a cell of the given masters, scan inputs aside
proc only_load {net patterns} {
  set found {}
  foreach iterm [loads $net] {
    foreach pattern $patterns {
      if {[string match $pattern [master_of $iterm]]} {
        lappend found $iterm
        break
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco: [$net getName] has [llength $found] loads on $patterns"
  }
  return [lindex $found 0]
}

# the output of an inverter that the net drives
proc inverted {net} {
  set iterm [only_load $net {INV*}]
  return [pin_net [$iterm getInst] Y]
}

# registers of release 1.1
set plane_down_n {}
set lane_up_n {}
set locked_n {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend plane_down_n [pin_net [instance "u_registers.plane_down\[$lane\]\$_SDFFE_PP0P_"] QN]
  lappend lane_up_n [pin_net [instance "g_tx_lane\[$lane\].u_tx_lane.lane_up\$_SDFF_PP0_"] QN]
  lappend locked_n [pin_net [instance "g_rx_lane\[$lane\].u_rx_lane.locked\$_SDFF_PP0_"] QN]
}

# the lane's closed flag, an OR of the plane's down bit, the missing credit and
# the lane in reset. its input from lane_up is the flip-flop's QN itself, and
# its input from plane_down is the inverter behind that flip-flop.
set closed {}
for {set lane 0} {$lane < 4} {incr lane} {
  set gate [only_load [lindex $lane_up_n $lane] {OR3*}]
  set down [pin_net [$gate getInst] A]
  set down_driver [driver $down]
  if {![string match INV* [master_of $down_driver]] ||
      [pin_net [$down_driver getInst] A] ne [lindex $plane_down_n $lane]} {
    error "eco: lane $lane's closed flag does not take plane_down on pin A"
  }
  lappend closed [$gate getInst]
}

# write of PLANE_DOWN: each bit's next state is (R & H & Q) | (R & W & data),
# with W the write select and H its inverse
set next [driver [pin_net [instance "u_registers.plane_down\[0\]\$_SDFFE_PP0P_"] D]]
if {![string match AO33* [master_of $next]]} {
  error "eco: plane_down\[0\] is not loaded through an AO33"
}
set next [$next getInst]
set reset_net [pin_net $next A1]
set hold_select [pin_net $next A2]
set write_select [pin_net $next B2]
set select_driver [driver $write_select]
if {[pin_net $next B1] ne $reset_net || ![string match INV* [master_of $select_driver]] ||
    [pin_net [$select_driver getInst] A] ne $hold_select} {
  error "eco: plane_down\[0\]'s next state is not (R & H & Q) | (R & W & data)"
}

# bit 6 of the write data, as it reaches LOSS_TIMEOUT on M1 to M4
set data_port [[$block findBTerm "ctl_wdata\[6\]"] getNet]
set write_data [inverted [inverted [pin_net [[only_load $data_port {BUF*}] getInst] Y]]]

# read of PLANE_DOWN: bit 0 of the read data takes plane_down[0] through an
# OA22 whose other input of that pair is the inverse of the address decode
set decode_gate [only_load [lindex $plane_down_n 0] {OA22*}]
set decode_pin [expr {[[$decode_gate getMTerm] getName] eq "B1" ? "B2" : "B1"}]
set address_not_plane_down [pin_net [$decode_gate getInst] $decode_pin]

# bit 6 of the read data: (hold & Q) | (load & value), an OAI22 whose last
# input is the inverse of the value, an AND3 of the products of bit 6's terms
set read_next [driver [pin_net [instance "u_registers.ctl_rdata\[6\]\$_DFFE_PP_"] D]]
set terms [driver [pin_net [$read_next getInst] B2]]
if {![string match OAI22* [master_of $read_next]] || ![string match AND3* [master_of $terms]]} {
  error "eco: ctl_rdata\[6\] is not loaded through OAI22 and AND3"
}
set terms [$terms getInst]
set read_term [pin_net $terms B]

# spare groups
# a group is the set of spares on one tie cell's net, placed around that cell
proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

set groups [dict create]
foreach net [$block getNets] {
  if {[string match ${spare_prefix}_low_* [$net getName]]} {
    dict set groups [$net getName] [lmap iterm [loads $net] {$iterm getInst}]
  }
}
if {[dict size $groups] != $spare_groups} {
  error "eco: [dict size $groups] spare groups, expected $spare_groups"
}

# the group nearest a point that still has a spare of the given master, and
# is not excluded
set used {}
proc nearest_group {point pattern {exclude {}}} {
  global groups used
  set best {}
  dict for {tie members} $groups {
    if {[lsearch -exact $exclude $tie] >= 0} {
      continue
    }
    set free 0
    foreach inst $members {
      if {[string match $pattern [[$inst getMaster] getName]] && [lsearch -exact $used $inst] < 0} {
        set free 1
      }
    }
    if {!$free} {
      continue
    }
    lassign [centre $members] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $tie $distance]
    }
  }
  if {$best eq ""} {
    error "eco: no spare group with a free $pattern"
  }
  set tie [lindex $best 0]
  return [list $tie [dict get $groups $tie]]
}

# the register and lanes 1 and 3 take the group nearest the lanes' closed
# flags, the read data, lane 0 and lane 2 the one nearest the read term
lassign [nearest_group [centre $closed] SDFH*] register_tie register_group
lassign [nearest_group [centre [list $terms]] OA21* [list $register_tie]] read_tie read_group
puts "eco: groups $register_tie and $read_tie"

# a spare is taken out of its group's tie net, whose dont_touch holds off the
# repairs, which do not run here. the tie nets get it back at the end.
set released {}
proc take {group pattern} {
  global used released
  foreach inst $group {
    if {[string match $pattern [[$inst getMaster] getName]] && [lsearch -exact $used $inst] < 0} {
      lappend used $inst
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
          [$iterm getNet] setDoNotTouch 0
          lappend released [$iterm getNet]
        }
      }
      return $inst
    }
  }
  error "eco: no spare $pattern left in the group"
}

# connections
# an input moves from the tie net to the given net, an output is connected
set changed [dict create]
proc hook {inst pin net} {
  global changed
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set changed [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# clock of the register: the leaf of the registers' gated clock tree whose
# nearest sink lies nearest the spare flip-flop
set flop [take $register_group SDFH*]
set gate_clock [pin_net [instance u_registers.u_held_gate.u_icg] GCLK]
set leaves {}
set nets [list $gate_clock]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set buffers 0
  foreach iterm [loads $net] {
    if {[string match BUF* [master_of $iterm]]} {
      lappend nets [pin_net [$iterm getInst] Y]
      incr buffers
    }
  }
  if {$buffers == 0} {
    lappend leaves $net
  }
}
lassign [centre [list $flop]] flop_x flop_y
set best {}
foreach net $leaves {
  foreach iterm [loads $net] {
    lassign [centre [list [$iterm getInst]]] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
}
set clock_leaf [lindex $best 0]
puts "eco: [$flop getName] clocked from [$clock_leaf getName], [format %.1f [expr {[lindex $best 1] / 1000.0}]] um from its nearest sink"

# lock of each lane
# the lock flip-flop drives a spare buffer beside it, which drives the long
# wire to the lane's gate, so that the lock's own paths keep their load
set unlocked {}
for {set lane 0} {$lane < 4} {incr lane} {
  set lock_flop [instance "g_rx_lane\[$lane\].u_rx_lane.locked\$_SDFF_PP0_"]
  lassign [nearest_group [centre [list $lock_flop]] BUFx4*] tie members
  set buffer [take $members BUFx4*]
  set net [new_net auto_down_unlocked_$lane]
  hook $buffer A [lindex $locked_n $lane]
  hook $buffer Y $net
  lappend unlocked $net
}

# AUTO_DOWN
# next = R & ((W & data) | (H & A)), with H & A = ~(W | ~A). the scan inputs
# stay tied, so the flip-flop is off the chains.
set auto_down_n [new_net auto_down_n]
set auto_down [new_net auto_down]
set kept [new_net auto_down_kept]
set chosen [new_net auto_down_chosen]
set auto_down_next [new_net auto_down_next]

hook $flop CLK $clock_leaf
hook $flop D $auto_down_next
hook $flop QN $auto_down_n

# the flip-flop joins the chain ahead of plane_down[2], which shares its
# gated clock, so no lockup latch is needed
set chain_next [instance "u_registers.plane_down\[2\]\$_SDFFE_PP0P_"]
set chain_in [pin_net $chain_next SI]
hook $flop SI $chain_in
hook $flop SE [pin_net $chain_next SE]
hook $chain_next SI $auto_down_n

set inverter [take $register_group INV*]
hook $inverter A $auto_down_n
hook $inverter Y $auto_down

set gate [take $register_group NOR2*]
hook $gate A $write_select
hook $gate B $auto_down_n
hook $gate Y $kept

set gate [take $register_group AO21*]
hook $gate A1 $write_select
hook $gate A2 $write_data
hook $gate B $kept
hook $gate Y $chosen

# the OA21's second OR input stays on the tie net
set gate [take $register_group OA21*]
hook $gate A1 $chosen
hook $gate B $reset_net
hook $gate Y $auto_down_next

# read data bit 6: one product of the AND3 also needs the address to miss
# PLANE_DOWN or AUTO_DOWN to be low
set read_product [new_net auto_down_read]
set gate [take $read_group OA21*]
hook $gate A1 $address_not_plane_down
hook $gate A2 $auto_down_n
hook $gate B $read_term
hook $gate Y $read_product
hook $terms B $read_product

# lanes
# a lane out of lock counts as down while AUTO_DOWN is set:
# closed = lane_down | (auto_down & ~locked), on the input of each lane's
# closed flag that can take a new net without touching the upper metal
set gate [take $read_group AO21*]
set mask [new_net auto_down_closed_0]
hook $gate A1 $auto_down
hook $gate A2 [lindex $unlocked 0]
hook $gate B [lindex $lane_up_n 0]
hook $gate Y $mask
hook [lindex $closed 0] C $mask

foreach lane {1 2} group [list $register_group $read_group] {
  set open [new_net auto_down_open_$lane]
  set mask [new_net auto_down_closed_$lane]
  set gate [take $group NAND2*]
  hook $gate A $auto_down
  hook $gate B [lindex $unlocked $lane]
  hook $gate Y $open
  set gate [take $group NAND2*]
  hook $gate A [lindex $plane_down_n $lane]
  hook $gate B $open
  hook $gate Y $mask
  hook [lindex $closed $lane] A $mask
}

# lane 3: the OAI22's second pair keeps one input on the tie net
set locked [new_net auto_down_locked_3]
set mask [new_net auto_down_closed_3]
set gate [take $register_group INV*]
hook $gate A [lindex $unlocked 3]
hook $gate Y $locked
set gate [take $register_group OAI22*]
hook $gate A1 $auto_down_n
hook $gate A2 $locked
hook $gate B1 [lindex $plane_down_n 3]
hook $gate Y $mask
hook [lindex $closed 3] A $mask

foreach net [lsort -unique $released] {
  $net setDoNotTouch 1
}

# spares used
set report [open $reports/eco_spares.rpt w]
foreach inst $used {
  puts $report [format "%-20s %-22s" [$inst getName] [[$inst getMaster] getName]]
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
