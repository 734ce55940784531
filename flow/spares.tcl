set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# cells of each unit
# synthesis flattens the logic, so a unit is known by the registers, clock
# gates and macros that keep its name
set unit_cells [dict create]
set unit_macros [dict create]
foreach unit $spare_units {
  dict set unit_cells $unit {}
  dict set unit_macros $unit {}
}
foreach inst [$block getInsts] {
  set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
  if {![dict exists $unit_cells $unit]} {
    continue
  }
  set box [$inst getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[[$inst getMaster] isBlock]} {
    dict lappend unit_macros $unit $box
  } else {
    dict lappend unit_cells $unit $centre
  }
}

# groups of each unit
# every unit gets at least one group and the rest go by its share of the
# named cells, largest remainder first
set named 0
foreach unit $spare_units {
  incr named [llength [dict get $unit_cells $unit]]
}
set shares [dict create]
set remainders {}
set given 0
foreach unit $spare_units {
  set quota [expr {double($spare_groups) * [llength [dict get $unit_cells $unit]] / $named}]
  set count [expr {max(1, int($quota))}]
  dict set shares $unit $count
  lappend remainders [list $unit [expr {$quota - $count}]]
  incr given $count
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $spare_groups} {
    break
  }
  dict incr shares [lindex $item 0]
  incr given
}

# a unit's cells cut into parts of equal count, in columns across the unit
# and rows up each column
proc split_cells {cells parts} {
  set count [llength $cells]
  set xs [lsort -integer [lmap cell $cells {lindex $cell 0}]]
  set ys [lsort -integer [lmap cell $cells {lindex $cell 1}]]
  set width [expr {max(1, [lindex $xs [expr {$count * 9 / 10}]] - [lindex $xs [expr {$count / 10}]])}]
  set height [expr {max(1, [lindex $ys [expr {$count * 9 / 10}]] - [lindex $ys [expr {$count / 10}]])}]
  set columns [expr {max(1, min($parts, round(sqrt($parts * double($width) / $height))))}]

  set cells [lsort -integer -index 0 $cells]
  set result {}
  set start 0
  set done 0
  for {set column 0} {$column < $columns} {incr column} {
    set rows [expr {$parts / $columns + ($column < $parts % $columns)}]
    set end [expr {round(double($count) * ($done + $rows) / $parts)}]
    set slice [lsort -integer -index 1 [lrange $cells $start [expr {$end - 1}]]]
    for {set row 0} {$row < $rows} {incr row} {
      set first [expr {[llength $slice] * $row / $rows}]
      set last [expr {[llength $slice] * ($row + 1) / $rows - 1}]
      lappend result [lrange $slice $first $last]
    }
    incr done $rows
    set start $end
  }
  return $result
}

# the cell of a part nearest its centre that keeps the spacing to the groups
# already placed, so that no two groups of overlapping units land together
proc pick_anchor {part anchors spacing} {
  set x 0.0
  set y 0.0
  foreach cell $part {
    set x [expr {$x + [lindex $cell 0]}]
    set y [expr {$y + [lindex $cell 1]}]
  }
  set x [expr {$x / [llength $part]}]
  set y [expr {$y / [llength $part]}]
  set ranked [lsort -real -index 0 [lmap cell $part {
    list [expr {hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y)}] $cell
  }]]
  foreach item $ranked {
    set cell [lindex $item 1]
    set clear 1
    foreach anchor $anchors {
      if {hypot([lindex $cell 0] - [lindex $anchor 0], [lindex $cell 1] - [lindex $anchor 1]) < $spacing} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $cell
    }
  }
  return [lindex $ranked 0 1]
}

# anchor of each group
# a unit whose only named cells are macros gets its group in the middle of
# their outline, which is the channel that their pins face
set spacing [expr {round($spare_spacing * $dbu)}]
set anchors {}
set group_units {}
foreach unit $spare_units {
  set cells [dict get $unit_cells $unit]
  set parts [dict get $shares $unit]
  if {[llength $cells] == 0} {
    set boxes [dict get $unit_macros $unit]
    if {[llength $boxes] == 0} {
      error "spares: $unit has no cells and no macros"
    }
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set cells [list [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]]
    set parts 1
  }
  foreach part [split_cells $cells $parts] {
    lappend anchors [pick_anchor $part $anchors $spacing]
    lappend group_units $unit
  }
}

# group layout
# the cells of a group fill two rows side by side, tie cell first
set tie_master [$db findMaster $spare_tie]
set members {}
set group_width [$tie_master getWidth]
foreach {kind master_name count} $spare_group {
  set master [$db findMaster $master_name]
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend members $kind $master
    set group_width [expr {$group_width + [$master getWidth]}]
  }
}
set clock_gate_master [$db findMaster $spare_clock_gate]
set row_width [expr {(($group_width + [$clock_gate_master getWidth]) / 2 / $site_width + 1) * $site_width}]

# cells, ties and placement
# the gates and ties are dont_touch, and so are the tie nets, which keeps
# every repair off the inputs. the flip-flops and clock gates are left free
# because the tree builder stops on a dont_touch register.
set counts [dict create]
set report [open $reports/place_spares.rpt w]
puts $report [format "%-18s %8s %6s" unit cells groups]
foreach unit $spare_units {
  puts $report [format "%-18s %8d %6d" $unit [llength [dict get $unit_cells $unit]] [llength [lsearch -all -exact $group_units $unit]]]
}
puts $report ""
puts $report [format "%-6s %-18s %10s %10s" group unit x y]
set group 0
foreach anchor $anchors unit $group_units {
  lassign $anchor x y
  set x [expr {$x - $row_width / 2}]
  set x [expr {max([$core xMin], min([$core xMax] - $row_width, $x))}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  set y [expr {min($y, [$core yMax] - 2 * $row_height)}]
  puts $report [format "%-6d %-18s %10.3f %10.3f" $group $unit [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

  set cells [linsert $members 0 tielo $tie_master]
  if {$group % $spare_clock_gate_every == 0} {
    lappend cells icg $clock_gate_master
  }
  set net [odb::dbNet_create $block ${spare_prefix}_low_$group]
  set left $x
  set bottom $y
  foreach {kind master} $cells {
    set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict incr counts $kind
    set inst [odb::dbInst_create $block $master ${spare_prefix}_${kind}_$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || ($kind eq "tielo" && [$iterm isOutputSignal])} {
        $iterm connect $net
      }
    }
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    if {$left + [$master getWidth] > $x + $row_width && $bottom == $y} {
      set left $x
      set bottom [expr {$y + $row_height}]
    }
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    set left [expr {$left + [$master getWidth]}]
  }
  $net setDoNotTouch 1
  incr group
}
global_connect

set total 0
puts $report ""
dict for {kind count} $counts {
  puts $report [format "%-6s %5d" $kind $count]
  incr total $count
}
puts $report [format "%-6s %5d" total $total]
close $report
puts "spares: $total spare cells in $group groups"
