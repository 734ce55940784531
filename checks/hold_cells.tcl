# counts the hold cells of a layout and the chains that they form, by the pin
# that each chain ends on, and holds the count to a limit.
#
# HOLD_DESIGN  database (.odb) or DEF to read; RESULTS_DIR/final.odb if unset
# HOLD_LIMIT   most hold cells allowed, 5000 if unset
# HOLD_LIST    if set, a file that gets one line per chain: kind, cells, ends
#
# a hold cell is an instance of one of the delay cells that the flow's hold
# repairs take (hold_delay_cells in flow/timing.tcl), or a buffer that a hold
# repair inserted under its own name, hold*. the cells that feed one another
# form a chain, which ends on the pins that its cells drive.
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl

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

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  if {$failed > 0} {
    exit 1
  }
}

proc give_up {item detail} {
  result 0 $item $detail
  finish
}

# the delay cells, as the flow names them
set timing_file $flow_dir/timing.tcl
if {[catch {open $timing_file} channel]} {
  give_up input "cannot read $timing_file"
}
set text [read $channel]
close $channel
if {![regexp {set hold_delay_cells \{([^\}]*)\}} $text -> hold_delay_cells] || [llength $hold_delay_cells] == 0} {
  give_up input "no hold_delay_cells in $timing_file"
}

if {[info exists ::env(HOLD_DESIGN)]} {
  set design $::env(HOLD_DESIGN)
} else {
  set design $::env(RESULTS_DIR)/final.odb
}
set limit 5000
if {[info exists ::env(HOLD_LIMIT)]} {
  set limit $::env(HOLD_LIMIT)
}

if {![file readable $design]} {
  give_up input "cannot read $design"
}
if {[catch {
  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    foreach lef $lef_files {
      read_lef $lef
    }
    read_def $design
  }
} message]} {
  give_up input "cannot parse $design: [lindex [split $message \n] 0]"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  give_up input "$design holds no placed design"
}

# hold cells
set hold {}
set delay_cells 0
set named_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $hold_delay_cells} {
    dict set hold [$inst getName] $inst
    incr delay_cells
  } elseif {[string match hold* [$inst getName]] && [regexp {^BUF} $master]} {
    dict set hold [$inst getName] $inst
    incr named_buffers
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# what a chain's end pin is
proc end_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return SRAM
  }
  set pin [[$iterm getMTerm] getName]
  set name [$master getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    if {$pin eq "SI"} {
      return SI
    }
    if {$pin eq "D"} {
      return D
    }
  }
  return other
}

# chains: the hold cells that feed one another, found from each cell that no
# hold cell drives
set heads {}
dict for {name inst} $hold {
  set input_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  set fed 0
  if {$input_net ne "NULL"} {
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $hold [[$iterm getInst] getName]]} {
        set fed 1
      }
    }
  }
  if {!$fed} {
    lappend heads $inst
  }
}

set chains {}
foreach kind {SI D SRAM other} {
  dict set chains $kind 0
  dict set cells_by_kind $kind 0
}
set listed 0
set list_channel ""
if {[info exists ::env(HOLD_LIST)]} {
  set list_channel [open $::env(HOLD_LIST) w]
}
foreach head $heads {
  set members {}
  set ends {}
  set queue [list $head]
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    lappend members $inst
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $hold [$load getName]]} {
        lappend queue $load
      } else {
        lappend ends [list [end_kind $iterm] "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends [list other [$bterm getName]]
    }
  }
  set kinds [lsort -unique [lmap end $ends {lindex $end 0}]]
  # a chain that ends on pins of several kinds counts with the first of
  # SRAM, D, SI that it reaches
  set kind other
  foreach candidate {SI D SRAM} {
    if {$candidate in $kinds} {
      set kind $candidate
    }
  }
  dict incr chains $kind
  dict incr cells_by_kind $kind [llength $members]
  incr listed [llength $members]
  if {$list_channel ne ""} {
    puts $list_channel "$kind [llength $members] [join [lmap end $ends {lindex $end 1}] { }]"
  }
}
if {$list_channel ne ""} {
  close $list_channel
}

# placed cells, without taps and fillers
set cells 0
foreach inst [$block getInsts] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr cells
  }
}
set total [dict size $hold]
puts [format "design %s: %d cells without taps and fillers, %d hold cells (%.1f%%): %d of the delay cells %s, %d buffers named hold*" \
  $design $cells $total [expr {100.0 * $total / $cells}] $delay_cells [join $hold_delay_cells {, }] $named_buffers]
foreach kind {SI D SRAM other} {
  puts [format "chains ending at %-5s %6d chains, %6d cells" $kind [dict get $chains $kind] [dict get $cells_by_kind $kind]]
}
result [expr {$listed == $total}] chains "[llength $heads] chains hold $listed of the $total hold cells"
result [expr {$total <= $limit}] count "$total hold cells (limit $limit)"
finish
