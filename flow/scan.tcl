# the kit's rising-edge scan flip-flop SDFH has only QN, like the DFFHQN that
# synthesis maps to, so the swap keeps the function and every chain inverts
# from cell to cell
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  return ""
}

# spare cells are named by prefix, and their flip-flops have no clock
proc is_spare {inst} {
  string match ${::spare_prefix}_* [$inst getName]
}

proc is_register {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc iterm_of {inst pin} {
  $inst findITerm $pin
}

# the driver of a net as a pair of kind (port or pin) and object
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return ""
}

# the one signal input of a buffer, inverter or clock gate, else empty
proc pass_input {inst} {
  set master_name [[$inst getMaster] getName]
  if {[string match ICG* $master_name]} {
    return [iterm_of $inst CLK]
  }
  if {![regexp {^(BUF|INV|HB)} $master_name]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock port behind a register's clock pin
proc clock_root {inst} {
  set net [[iterm_of $inst CLK] getNet]
  while {$net ne "NULL" && $net ne ""} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    lassign $driver kind driver
    if {$kind eq "port"} {
      return [$driver getName]
    }
    set input [pass_input [$driver getInst]]
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port found for [$inst getName]"
}

# a register whose D comes straight from another clock tree or from an
# asynchronous input is the first stage of a synchronizer
proc is_first_stage {inst root} {
  global asynchronous_inputs
  set net [[iterm_of $inst D] getNet]
  while {$net ne "NULL" && $net ne ""} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    lassign $driver kind driver
    if {$kind eq "port"} {
      set port [$driver getName]
      foreach pattern $asynchronous_inputs {
        if {[string match $pattern $port]} {
          return 1
        }
      }
      return 0
    }
    set source [$driver getInst]
    if {[is_register $source]} {
      return [expr {[clock_root $source] ne $root}]
    }
    set input [pass_input $source]
    if {$input eq ""} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set replaced 0
  set left {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
      # the reset synchronizers' stages, which set or clear asynchronously,
      # have no scan twin and stay off the chains
      if {[string match DFFASRHQN* $master_name]} {
        continue
      }
      if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        lappend left "[$inst getName] ($master_name)"
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[iterm_of $inst $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [iterm_of $scan_inst $pin] connect $net
      }
    }
    incr replaced
  }
  if {[llength $left] > 0} {
    error "[llength $left] registers have no scan twin, such as [lindex $left 0]"
  }
  puts "scan: $replaced flip-flops replaced by scan flip-flops"
  return $replaced
}

# one level of the scan enable tree: a buffer for each group of loads, at the
# centre of the group, and the buffers' inputs as the loads of the next level
proc buffer_scan_enable {loads fanout master level} {
  set block [ord::get_db_block]
  set next {}
  for {set start 0} {$start < [llength $loads]} {incr start $fanout} {
    set group [lrange $loads $start [expr {$start + $fanout - 1}]]
    set name "scan_enable_${level}_[llength $next]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [iterm_of $buffer Y] connect $net
    set x 0
    set y 0
    foreach load $group {
      [lindex $load 0] connect $net
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [iterm_of $buffer A] $x $y]
  }
  return $next
}

proc stitch_scan_chains {chain_count lockup_master enable_fanout enable_buffer} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # scan flip-flops by clock tree
  set domains {}
  set first_stages 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} {
      continue
    }
    set root [clock_root $inst]
    set location [$inst getLocation]
    set first [is_first_stage $inst $root]
    incr first_stages $first
    dict lappend domains $root [list $inst [lindex $location 0] [lindex $location 1] $first]
  }

  # each tree is walked in vertical strips, up one strip and down the next,
  # the largest tree goes first and the others follow west to east by their
  # centre, so that one change of tree only involves core_clk. a lockup latch
  # launches on the falling edge, which the crossing bounds must also cover.
  set strip [expr {10 * $dbu}]
  set walks {}
  dict for {root cells} $domains {
    set sum 0
    set keyed {}
    foreach cell $cells {
      lassign $cell inst x y
      set column [expr {$x / $strip}]
      set along [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $column $along $cell]
      incr sum $x
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set order {}
    foreach item $keyed {
      lappend order [lindex $item 2]
    }
    lappend walks [list [llength $cells] [expr {$sum / [llength $cells]}] $root $order]
  }
  set walks [lsort -integer -index 1 $walks]
  set largest [lindex [lsort -integer -decreasing -index 0 $walks] 0]
  set walks [linsert [lsearch -all -inline -not -exact $walks $largest] 0 $largest]
  set sequence {}
  foreach walk $walks {
    lassign $walk size centre root order
    foreach cell $order {
      lappend sequence [linsert $cell 1 $root]
    }
  }

  # equal lengths; a chain never ends on a synchronizer's first stage
  set total [llength $sequence]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set cells [lrange $sequence $start [expr {$start + $length - 1}]]
    set last [expr {$length - 1}]
    set swap $last
    while {$swap > 0 && [lindex $cells $swap 4]} {
      incr swap -1
    }
    if {$swap != $last} {
      set keep [lindex $cells $swap]
      lset cells $swap [lindex $cells $last]
      lset cells $last $keep
    }
    lappend chains $cells
    incr start $length
  }

  # chain wiring
  set lockups 0
  set chain 0
  foreach cells $chains {
    set from_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set from_root ""
    set from_inst ""
    foreach cell $cells {
      lassign $cell inst root
      if {$from_root ne "" && $root ne $from_root} {
        set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_${chain}_$lockups"]
        [iterm_of $latch CLK] connect [[iterm_of $from_inst CLK] getNet]
        [iterm_of $latch D] connect $from_net
        set from_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [iterm_of $latch Q] connect $from_net
        lassign [$from_inst getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        incr lockups
      }
      [iterm_of $inst SI] connect $from_net
      set output [iterm_of $inst QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
      }
      set from_net [$output getNet]
      set from_root $root
      set from_inst $inst
    }

    # scan_out is tied low until now
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $from_net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tie_net getITerms] {
        incr loads [$iterm isInputSignal]
      }
      if {$loads == 0} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
    incr chain
  }

  # scan enable tree
  # the scan enables are taken in the order of the walk, which keeps
  # neighbours together
  set loads {}
  foreach cell $sequence {
    lassign $cell inst root x y
    lappend loads [list [iterm_of $inst SE] $x $y]
  }
  set level 0
  while {[llength $loads] > $enable_fanout} {
    set loads [buffer_scan_enable $loads $enable_fanout $enable_buffer $level]
    incr level
  }
  set enable_net [[$block findBTerm scan_en] getNet]
  foreach load $loads {
    [lindex $load 0] connect $enable_net
  }

  set lengths {}
  foreach cells $chains {
    lappend lengths [llength $cells]
  }
  puts "scan: $total scan flip-flops in $chain_count chains of [join $lengths {, }], $lockups lockup latches, [dict size $domains] clock trees, $first_stages synchronizer first stages, $level levels of scan enable buffers"
}

# restitching along the clock tree
# the chains are stitched by location before the clock trees exist, so that
# consecutive flip-flops often hang on different leaf buffers or behind
# different clock gates, and the shift path between them then carries the
# skew and the on-chip variation of the whole uncommon part of their clock
# paths. once the trees are built, each segment of a chain (the flip-flops
# of one tree between two lockup latches or ports) is put in the order of a
# walk of its clock tree, so that most shift paths run between flip-flops of
# one leaf net. every segment keeps its flip-flops and its first and last
# flip-flop, so that the ports, the lockup latches, the chain lengths and the
# chains' last flip-flops stay as stitched.

# the next flip-flop (scan input), lockup latch (data input) or scan_out port
# of a chain behind a net, through any buffers
proc scan_successor {net lockup_master} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return [list flop $inst]
      }
      if {$master eq $lockup_master && $pin eq "D"} {
        return [list latch $inst]
      }
      if {[string match BUF* $master]} {
        lappend queue [[iterm_of $inst Y] getNet]
      }
    }
  }
  return ""
}

# the segments of a chain in scan order, each a list of flip-flops of one
# clock tree, traced from its scan_in port
proc scan_segments {chain lockup_master} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set segments {}
  set segment {}
  set steps 0
  set most [llength [$block getInsts]]
  while {1} {
    set next [scan_successor $net $lockup_master]
    if {$next eq "" || [incr steps] > $most} {
      error "scan: chain $chain does not reach its scan_out port after [$net getName]"
    }
    lassign $next kind object
    if {$kind eq "port"} {
      break
    }
    if {$kind eq "latch"} {
      lappend segments $segment
      set segment {}
      set net [[iterm_of $object Q] getNet]
      continue
    }
    lappend segment $object
    set net [[iterm_of $object QN] getNet]
  }
  lappend segments $segment
  return $segments
}

# the clock nets from a register's clock pin up to its clock port
proc clock_nets {inst} {
  set nets {}
  set net [[iterm_of $inst CLK] getNet]
  while {$net ne "NULL" && $net ne ""} {
    lappend nets $net
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    lassign $driver kind driver
    if {$kind eq "port"} {
      break
    }
    set input [pass_input [$driver getInst]]
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return $nets
}

# the flip-flops below a clock net in the order of a walk of the tree: at
# each net, the flip-flops that it clocks and the subtrees of the buffers and
# clock gates that it drives are taken nearest first from where the walk
# stands, each subtree whole. the subtree of the segment's first flip-flop
# is taken first and that of its last flip-flop last.
proc walk_clock_tree {net tree_name cursor_name order_name} {
  upvar $tree_name tree $cursor_name cursor $order_name order
  set items {}
  foreach inst [dict get $tree flops $net] {
    lappend items [list flop $inst {*}[dict get $tree place $inst]]
  }
  foreach child [dict get $tree children $net] {
    lassign [dict get $tree sum $child] count x y
    lappend items [list tree $child [expr {$x / $count}] [expr {$y / $count}]]
  }
  while {[llength $items] > 0} {
    set pick -1
    set best ""
    set index 0
    foreach item $items {
      lassign $item kind object x y
      if {$kind eq "tree" && [dict exists $tree first $object]} {
        set distance -1
      } elseif {$kind eq "tree" && [dict exists $tree last $object]} {
        set distance 1e18
      } else {
        set distance [expr {abs($x - [lindex $cursor 0]) + abs($y - [lindex $cursor 1])}]
      }
      if {$pick < 0 || $distance < $best} {
        set pick $index
        set best $distance
      }
      incr index
    }
    lassign [lindex $items $pick] kind object x y
    set items [lreplace $items $pick $pick]
    if {$kind eq "flop"} {
      lappend order $object
      set cursor [list $x $y]
    } else {
      walk_clock_tree $object tree cursor order
    }
  }
}

# one segment in the order of its clock tree, first and last flip-flop kept
proc clock_tree_order {segment} {
  set first [lindex $segment 0]
  set last [lindex $segment end]
  set tree [dict create flops {} children {} sum {} place {} first {} last {}]
  set roots {}
  foreach inst $segment {
    set nets [clock_nets $inst]
    set location [$inst getLocation]
    dict set tree place $inst $location
    set child ""
    foreach net $nets {
      if {![dict exists $tree sum $net]} {
        dict set tree sum $net {0 0 0}
        dict set tree children $net {}
        dict set tree flops $net {}
      }
      lassign [dict get $tree sum $net] count x y
      dict set tree sum $net [list [incr count] [expr {$x + [lindex $location 0]}] [expr {$y + [lindex $location 1]}]]
      if {$child eq ""} {
        if {$inst ne $first && $inst ne $last} {
          dict set tree flops $net [linsert [dict get $tree flops $net] end $inst]
        }
      } elseif {$child ni [dict get $tree children $net]} {
        dict set tree children $net [linsert [dict get $tree children $net] end $child]
      }
      if {$inst eq $first} {
        dict set tree first $net 1
      } elseif {$inst eq $last} {
        dict set tree last $net 1
      }
      set child $net
    }
    if {$child ni $roots} {
      lappend roots $child
    }
  }
  set cursor [$first getLocation]
  set order [list $first]
  foreach root $roots {
    walk_clock_tree $root tree cursor order
  }
  lappend order $last
  return $order
}

# a net left without loads goes, with the buffers that drove only it; gives
# the number of buffers removed
proc remove_unloaded_buffers {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return $removed
      }
    }
    set driver [net_driver $net]
    if {$driver eq "" || [lindex $driver 0] ne "pin"} {
      return $removed
    }
    set buffer [[lindex $driver 1] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      return $removed
    }
    set input [[iterm_of $buffer A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# length, first and last flip-flop of each segment of a chain
proc segment_shape {segments} {
  lmap segment $segments {list [llength $segment] [lindex $segment 0] [lindex $segment end]}
}

# hops of a list of flip-flops whose two ends share a leaf clock net
proc shared_leaf_hops {flops} {
  set shared 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set from [[iterm_of [lindex $flops $i-1] CLK] getNet]
    incr shared [expr {[[iterm_of [lindex $flops $i] CLK] getNet] eq $from}]
  }
  return $shared
}

proc restitch_scan_chains {chain_count lockup_master} {
  set flops 0
  set hops 0
  set shared_before 0
  set shared_after 0
  set removed 0
  set segment_count 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set segments [scan_segments $chain $lockup_master]
    foreach segment $segments {
      incr segment_count
      incr flops [llength $segment]
      incr hops [expr {[llength $segment] - 1}]
      incr shared_before [shared_leaf_hops $segment]
      if {[llength $segment] < 3} {
        incr shared_after [shared_leaf_hops $segment]
        continue
      }
      set order [clock_tree_order $segment]
      if {[lsort $order] ne [lsort $segment]} {
        error "scan: the tree walk of a segment of chain $chain lost or doubled flip-flops"
      }
      incr shared_after [shared_leaf_hops $order]

      # each scan input to the output of the flip-flop before it
      set freed {}
      for {set i 1} {$i < [llength $order]} {incr i} {
        set scan_input [iterm_of [lindex $order $i] SI]
        set from [[iterm_of [lindex $order $i-1] QN] getNet]
        set old [$scan_input getNet]
        if {$old ne $from} {
          $scan_input disconnect
          $scan_input connect $from
          lappend freed $old
        }
      }
      foreach net [lsort -unique $freed] {
        incr removed [remove_unloaded_buffers $net]
      }
    }

    # the chain keeps the lengths and ends of its segments
    if {[segment_shape [scan_segments $chain $lockup_master]] ne [segment_shape $segments]} {
      error "scan: chain $chain changed its segments in restitching"
    }
  }
  puts [format "scan: %d flip-flops in %d segments restitched along the clock trees, %d of %d shift paths within one leaf clock net (%d before), %d buffers left without load removed" \
    $flops $segment_count $shared_after $hops $shared_before $removed]
}
