set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/pin_order.tcl
source $flow_dir/scan.tcl

if {[info exists ::env(PLACED_DESIGN)]} {
  set design $::env(PLACED_DESIGN)
} else {
  set design $::env(RESULTS_DIR)/place.odb
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $design
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set passed 0
set failed 0
proc result {ok item detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "ok    $item: $detail"
  } else {
    incr failed
    puts "FAIL  $item: $detail"
  }
}

proc layer_level {name} {
  [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

# flow settings
result [expr {$target_utilization == 0.53}] settings/utilization "target $target_utilization"
result [expr {$scan_chains == 8}] settings/chains "$scan_chains chains"
lassign [split $signal_layers -] bottom top
result [expr {[layer_level $bottom] >= 1 && $top eq "M7"}] settings/signal_layers $signal_layers
lassign [split $clock_layers -] bottom top
result [expr {[layer_level $bottom] >= 1 && $top eq "M7"}] settings/clock_layers $clock_layers
result [expr {$supply_pin_layer eq "M7"}] settings/supply_pins $supply_pin_layer
result [expr {$macro_halo >= 1.0}] settings/halo "$macro_halo um around each macro"
if {[file extension $design] eq ".odb"} {
  result [expr {[$block getMaxRoutingLayer] == [layer_level M7]}] design/routing_layers \
    "top routing level [$block getMaxRoutingLayer]"
}

# nothing above M7
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [layer_level M7]} {
        lappend above "[$net getName] on [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [layer_level M7]} {
        lappend above "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
result [expr {[llength $above] == 0}] design/top_layer "[llength $above] shapes above M7 [lrange $above 0 2]"

foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  result [expr {[lsort -unique $layers] eq "M7"}] design/supply_pins/$name "pins on [lsort -unique $layers]"
}

# outline and utilization
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set ratio [expr {$core_width / $core_height}]
result [expr {abs($ratio - 2.0) <= 0.2}] design/aspect_ratio \
  [format "core %.3f x %.3f um, %.2f to 1" $core_width $core_height $ratio]

set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used [expr {$used + [$master getArea] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
result [expr {abs($utilization - 53.0) <= 2.0}] design/utilization [format "%.1f%% of the core" $utilization]

# macro row
set core_top [$core yMax]
set halo [expr {round($macro_halo * $dbu)}]
set row {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend row [list [$box xMin] $inst]
}
set row [lsort -integer -index 0 $row]
set units {}
set wrong_orient {}
set loose {}
set off_edge {}
set uncovered {}
set index 0
foreach item $row {
  set inst [lindex $item 1]
  set name [$inst getName]
  set box [$inst getBBox]
  set unit [lindex [split $name .] 0]
  if {[lindex $units end] ne $unit} {
    lappend units $unit
  }
  set orient [expr {$index % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $orient} {
    lappend wrong_orient "$name [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose $name
  }
  if {$core_top - [$box yMax] >= 0.048 * $dbu || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    lappend off_edge $name
  }

  # keep-out: a blockage covers the macro and its halo
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo
        && [$area xMax] >= min([$box xMax] + $halo, [$core xMax]) && [$area yMax] >= min([$box yMax] + $halo, $core_top)} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend uncovered $name
  }
  incr index
}
result [expr {[llength $row] == 8 && $units eq {u_cell_buffer u_queue_manager u_reorder_buffer}}] macro/order \
  "[llength $row] macros, west to east $units"
result [expr {[llength $wrong_orient] == 0}] macro/orientation "[llength $wrong_orient] not in mirrored pairs [lrange $wrong_orient 0 2]"
result [expr {[llength $loose] == 0}] macro/fixed "[llength $loose] not fixed [lrange $loose 0 2]"
result [expr {[llength $off_edge] == 0}] macro/north_edge "[llength $off_edge] off the core's north edge [lrange $off_edge 0 2]"
result [expr {[llength $uncovered] == 0}] macro/keep_out "[llength $uncovered] without a blockage over the [format %.1f $macro_halo] um halo [lrange $uncovered 0 2]"

# channels: each pair's pin edges face a channel wide enough for tapped rows
foreach {west east} $row {
  set gap [expr {([[[lindex $east 1] getBBox] xMin] - [[[lindex $west 1] getBBox] xMax]) / double($dbu)}]
  result [expr {$gap >= $min_channel_rows + 2 * $macro_halo}] macro/channel \
    [format "%.3f um between [[lindex $west 1] getName] and its pair" $gap]
}

set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
result [expr {[llength $intruders] == 0}] macro/halo_cells "[llength $intruders] cells inside a halo [lrange $intruders 0 2]"

set short_rows {}
foreach row_obj [$block getRows] {
  set box [$row_obj getBBox]
  if {[$box dx] < $min_channel_rows * $dbu} {
    lappend short_rows [$row_obj getName]
  }
}
result [expr {[llength $short_rows] == 0}] design/short_rows "[llength $short_rows] rows under $min_channel_rows um"

# pins
set die [$block getDieArea]
set listed {}
set last_south -1
set last_west [expr {[$die yMax] + 1}]
set side_errors {}
set order_errors {}
set missing {}
foreach entry $pin_order {
  lassign $entry edge name
  dict set listed $name 1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend missing $name
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$edge eq "south"} {
    if {[$box yMin] != [$die yMin] || $layer ne $south_pin_layer} {
      lappend side_errors "$name at y [$box yMin] on $layer"
    }
    if {[$box xMin] <= $last_south} {
      lappend order_errors $name
    }
    set last_south [$box xMin]
  } else {
    if {[$box xMin] != [$die xMin] || $layer ne $west_pin_layer} {
      lappend side_errors "$name at x [$box xMin] on $layer"
    }
    if {[$box yMin] >= $last_west} {
      lappend order_errors $name
    }
    set last_west [$box yMin]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $listed [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
result [expr {[llength $missing] == 0}] pins/listed "[dict size $listed] listed, [llength $missing] unlisted or absent [lrange $missing 0 2]"
result [expr {[llength $side_errors] == 0}] pins/sides "[llength $side_errors] off their edge [lrange $side_errors 0 2]"
result [expr {[llength $order_errors] == 0}] pins/order "[llength $order_errors] out of order [lrange $order_errors 0 2]"

# scan chains
# each chain is followed from its scan_in through buffers, inverters and
# lockup latches to the next scan input, until a net reaches a scan_out.
proc chain_next {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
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
        lappend found [list cell $inst]
        continue
      }
      set latch [expr {[string match DLL* $master] && $pin eq "D"}]
      if {$latch} {
        lappend found [list latch $inst]
      }
      if {$latch || [regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chained {}
set lengths {}
set chain_errors {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set root ""
  set latched 0
  set last ""
  set end ""
  while {$net ne "NULL"} {
    set next [chain_next $net]
    set cells [lsearch -all -inline -index 0 $next cell]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength [lsearch -all -inline -index 0 $next latch]] > 0} {
      set latched 1
    }
    if {[llength $cells] == 1} {
      set inst [lindex $cells 0 1]
      if {[dict exists $chained [$inst getName]]} {
        lappend chain_errors "chain $chain loops at [$inst getName]"
        break
      }
      dict set chained [$inst getName] $chain
      set inst_root [clock_root $inst]
      if {$root ne "" && $inst_root ne $root && !$latched} {
        lappend chain_errors "chain $chain passes from $root to $inst_root without a lockup latch"
      }
      set root $inst_root
      set latched 0
      set last $inst
      incr length
      set net [[$inst findITerm QN] getNet]
    } elseif {[llength $cells] == 0 && [llength $ports] == 1} {
      set end [lindex $ports 0 1]
      break
    } else {
      lappend chain_errors "chain $chain has [llength $cells] next cells and [llength $ports] ports after $length cells"
      break
    }
  }
  lappend lengths $length
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_errors "chain $chain from scan_in\[$chain\] ends at '$end'"
  }
  if {$last ne "" && [is_first_stage $last [clock_root $last]]} {
    lappend chain_errors "chain $chain ends on the synchronizer stage [$last getName]"
  }
}
set scan_cells 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} {
    incr scan_cells
  }
}
# the reset synchronizers' stages set or clear asynchronously, have no scan
# twin and are the only flip-flops kept off the chains
set plain_flops 0
set reset_stages 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name] && [string match *_reset_sync.g_async.g_stage* [$inst getName]]} {
    incr reset_stages
  } elseif {[regexp {^DFF} $master_name]} {
    incr plain_flops
  }
}
# scan enable reaches every scan flip-flop through a tree of buffers
set enable_loads 0
set widest 0
set todo [list [[$block findBTerm scan_en] getNet]]
while {[llength $todo] > 0} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
      incr enable_loads
    } elseif {[string match BUF* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
result [expr {$enable_loads == $scan_cells && $widest <= 64}] scan/enable \
  "scan_en reaches $enable_loads of $scan_cells scan enables, widest net $widest loads"

set lengths [lsort -integer $lengths]
result [expr {[llength $chain_errors] == 0}] scan/chains "[llength $chain_errors] faults [lrange $chain_errors 0 2]"
result [expr {[lindex $lengths end] - [lindex $lengths 0] <= 1 && [lindex $lengths 0] > 0}] scan/balance "lengths [lindex $lengths 0] to [lindex $lengths end]"
result [expr {[dict size $chained] == $scan_cells && $plain_flops == 0}] scan/coverage \
  "[dict size $chained] of $scan_cells scan flip-flops on chains, $plain_flops plain flip-flops, $reset_stages reset synchronizer stages"

# spare cells
# every input of a spare is on the tie net of a spare tie cell and every
# output is open, so that no spare flip-flop or clock gate has a clock
set expected [dict create tielo $spare_groups icg [expr {($spare_groups + $spare_clock_gate_every - 1) / $spare_clock_gate_every}]]
foreach {kind master_name count} $spare_group {
  dict set expected $kind [expr {$spare_groups * $count}]
}
set found [dict create]
set loose {}
set groups {}
foreach inst [$block getInsts] {
  if {![is_spare $inst]} {
    continue
  }
  set name [$inst getName]
  if {![regexp "^${spare_prefix}_(\\w+)_\\d+\$" $name -> kind]} {
    set kind $name
  }
  dict incr found $kind
  if {$kind eq "tielo"} {
    set box [$inst getBBox]
    lappend groups [list [$box xMin] [$box yMin]]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
      if {$driver eq "" || [lindex $driver 0] ne "pin" || ![is_spare [[lindex $driver 1] getInst]]
          || [[[[lindex $driver 1] getInst] getMaster] getName] ne $spare_tie} {
        lappend loose "$name/$pin"
      }
    } elseif {[$iterm isOutputSignal] && $kind ne "tielo" && $net ne "NULL"
              && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend loose "$name/$pin"
    }
  }
}
set counts {}
set miscounted {}
dict for {kind count} $expected {
  set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
  lappend counts "$have $kind"
  if {$have != $count} {
    lappend miscounted "$kind $have of $count"
  }
}
result [expr {[llength $miscounted] == 0 && [dict size $found] == [dict size $expected]}] spares/count \
  "[join $counts {, }] [lrange $miscounted 0 2]"
result [expr {[llength $loose] == 0}] spares/tied "[llength $loose] pins not tied low or outputs in use [lrange $loose 0 2]"

# each unit's outline holds a group
set outlines [dict create]
foreach inst [$block getInsts] {
  set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
  if {$unit ni $spare_units} {
    continue
  }
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $outlines $unit]} {
    lassign [dict get $outlines $unit] x_min y_min x_max y_max
    set outline [list [expr {min($x_min, [$box xMin])}] [expr {min($y_min, [$box yMin])}] \
      [expr {max($x_max, [$box xMax])}] [expr {max($y_max, [$box yMax])}]]
  }
  dict set outlines $unit $outline
}
set bare {}
foreach unit $spare_units {
  set held 0
  if {[dict exists $outlines $unit]} {
    lassign [dict get $outlines $unit] x_min y_min x_max y_max
    foreach corner $groups {
      lassign $corner x y
      if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
        set held 1
        break
      }
    }
  }
  if {!$held} {
    lappend bare $unit
  }
}
result [expr {[llength $bare] == 0}] spares/units "[llength $bare] of [llength $spare_units] units hold no group [lrange $bare 0 2]"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
