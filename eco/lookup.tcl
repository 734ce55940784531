# every lookup stops the script when the layout is not as expected, so a
# rebuilt layout that differs fails here rather than being changed blindly

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc named_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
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

proc expect_master {iterm pattern what} {
  if {![string match $pattern [master_of $iterm]]} {
    error "eco: $what is driven by [master_of $iterm], not $pattern"
  }
}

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

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the highest routing level of a net's wires, vias counted by their upper
# layer. a net that a change touches loses its wires and is routed again on
# M2 to M4, so it must have nothing above M4 now.
proc top_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}

proc is_low {net} {
  global low_cache
  set name [$net getName]
  if {![info exists low_cache($name)]} {
    set low_cache($name) [expr {[top_level $net] <= 4}]
  }
  return $low_cache($name)
}

proc expect_low {net} {
  if {![is_low $net]} {
    error "eco: net [$net getName] has wires on level [top_level $net], above M4"
  }
}

# the nets behind a cell output through buffers and inverters, each with its
# inversions counted from that output
proc buffer_tree {net} {
  set found [list [list $net 0]]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current inversions
    set queue [lrange $queue 1 end]
    foreach iterm [loads $current] {
      set master [master_of $iterm]
      if {[string match BUF* $master]} {
        set next [list [pin_net [$iterm getInst] Y] $inversions]
      } elseif {[string match INV* $master]} {
        set next [list [pin_net [$iterm getInst] Y] [expr {1 - $inversions}]]
      } else {
        continue
      }
      lappend found $next
      lappend queue $next
    }
  }
  return $found
}

# spare groups: the spares on one tie cell's net, placed around that cell
proc spare_groups {prefix count} {
  set groups [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[string match ${prefix}_low_* [$net getName]]} {
      dict set groups [$net getName] [lmap iterm [loads $net] {$iterm getInst}]
    }
  }
  if {[dict size $groups] != $count} {
    error "eco: [dict size $groups] spare groups, expected $count"
  }
  return $groups
}

# a spare is free while every input is still on its group's tie net
proc is_free {inst} {
  global used
  if {[lsearch -exact $used $inst] >= 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *_low_* [[$iterm getNet] getName]]} {
      return 0
    }
  }
  return 1
}

# the group nearest a point that still has a free spare of the given master
proc nearest_group {point pattern} {
  global groups
  set best {}
  dict for {tie members} $groups {
    set free 0
    foreach inst $members {
      if {[string match $pattern [[$inst getMaster] getName]] && [is_free $inst]} {
        set free 1
      }
    }
    if {!$free} {
      continue
    }
    set gap [distance [centre $members] $point]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $tie $gap]
    }
  }
  if {$best eq ""} {
    error "eco: no spare group with a free $pattern"
  }
  return [dict get $groups [lindex $best 0]]
}

# a spare leaves its tie net, whose dont_touch holds off the repairs, which do
# not run here. the tie nets get it back at the end.
proc take {group pattern} {
  global used released
  foreach inst $group {
    if {[string match $pattern [[$inst getMaster] getName]] && [is_free $inst]} {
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

# an input moves from its net to the given one, an output is connected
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
