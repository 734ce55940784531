set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)
set views $results/views
file mkdir $views

set view_corners {SS TT FF}
set corner_roles {SS slow TT typical FF fast}

if {[info exists ::env(VIEW_STEP)] && $::env(VIEW_STEP) eq "parasitics"} {
  # parasitics, extracted as sign-off extracts them
  # the router's own extraction gives about 8% more capacitance than
  # sign-off's and 9 ps less setup slack at SS, so the parasitics are taken
  # from OpenROAD's extractor on the final DEF, with the kit's via
  # resistances, and the chip top times the block on the signed-off wires.
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $results/final.def

  # one library gives the units of the via resistances in setRC.tcl
  read_liberty [lindex $slow_lib_files 0]
  source $platform_dir/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

  # the kit's rules hold a single process corner, so every corner's SPEF
  # carries the same extraction
  foreach corner $view_corners {
    write_spef $views/${design}_$corner.spef
  }
  exit
}

# flat constraints
# the committed SDC is run in a child interpreter in which every timing
# command is recorded with its values and every object query stays as its
# text. each command goes out with the comments above it in the source, so
# the reason stays beside every exception, also in each pass of a loop.
proc query_text {words} {
  global queries
  set text "\[[sdc_words $words]\]"
  dict set queries $text 1
  return $text
}

proc sdc_words {words} {
  global queries
  set parts {}
  foreach word $words {
    if {[dict exists $queries $word]} {
      lappend parts $word
    } elseif {[string first "\[get_" $word] >= 0 || [string first "\[all_" $word] >= 0} {
      error "cannot write a list of object queries as plain text: $word"
    } else {
      lappend parts [list $word]
    }
  }
  join $parts " "
}

proc comment_block {lines line} {
  set block {}
  set index [expr {$line - 2}]
  while {$index >= 0} {
    set text [string trim [lindex $lines $index]]
    if {[string match "#*" $text]} {
      set block [linsert $block 0 $text]
    } elseif {![regexp {^(foreach|if|for|while)\s.*\{$} $text] || [llength $block] > 0} {
      break
    }
    incr index -1
  }
  return $block
}

proc flatten_sdc {source_file mode corner references target {skip {}}} {
  global corner_roles queries
  set queries {}
  set role [dict get $corner_roles $corner]

  set child [interp create]
  interp alias $child query_text {} query_text
  interp alias $child reference_text {} reference_text $references
  $child eval [list set sdc_file [file normalize $source_file]]
  $child eval {
    set commands {}
    proc unknown {command args} {
      global sdc_file commands
      if {[string match get_* $command] || [string match all_* $command]} {
        return [query_text [linsert $args 0 $command]]
      }
      set line 0
      for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict get $frame file] eq $sdc_file} {
          set line [dict get $frame line]
          break
        }
      }
      lappend commands [list $line $command $args]
      return ""
    }
    rename source source_file
    proc source {file} {
      if {[file tail $file] ne "sdc.tcl"} {
        error "only the port budget procedures of sdc.tcl may be sourced, not $file"
      }
    }
    proc at_mean_arrival {clock} {
      list -clock $clock -reference_pin [reference_text $clock]
    }
    proc mean_clock_arrival {args} {
      error "mean_clock_arrival gives a number that holds only for this layout and corner"
    }
  }
  foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
    $child eval [list set ::$name $value]
    $child eval [list set ::env($name) $value]
  }
  $child eval [list set ::clock_tree_built 1]
  $child eval {source_file $sdc_file}
  set commands [$child eval {set commands}]
  interp delete $child

  set source [open $source_file]
  set lines [split [read -nonewline $source] \n]
  close $source

  set out [open $target w]
  puts $out "# written by flow/views.tcl on the finished layout for the $corner corner,"
  puts $out "# from $source_file. the SRAM derate and the reference pin of each port"
  puts $out "# budget are this corner's, so the source is edited and not this file."
  puts $out ""
  set done 0
  set last_line 0
  foreach record $commands {
    lassign $record line command words
    if {$command in $skip} {
      continue
    }
    if {$line == 0} {
      error "$command in $source_file has no line"
    }
    if {$line > $done} {
      set gap 0
      for {set index $done} {$index < $line - 1} {incr index} {
        set text [string trim [lindex $lines $index]]
        if {$text eq ""} {
          set gap 1
        } elseif {[string match "#*" $text]} {
          if {$gap} {
            puts $out ""
            set gap 0
          }
          puts $out $text
        }
      }
      if {$gap} {
        puts $out ""
      }
      set done $line
    } else {
      if {$line <= $last_line} {
        puts $out ""
      }
      foreach text [comment_block $lines $line] {
        puts $out $text
      }
    }
    puts $out "$command [sdc_words $words]"
    set last_line $line
  }

  # sign-off sets these in its own run
  puts $out ""
  puts $out "# the trees are built, and sign-off times the block with on-chip variation"
  puts $out "set_operating_conditions -analysis_type on_chip_variation"
  puts $out "set_propagated_clock \[all_clocks\]"
  close $out
}

proc reference_text {references clock} {
  if {![dict exists $references $clock]} {
    error "no reference pin for $clock at this corner"
  }
  query_text [list get_pins [dict get $references $clock]]
}

# the register pin that at_mean_arrival picks for each clock, under the
# constraints as they stand
proc reference_pins {} {
  set references {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "at_mean_arrival gives no reference pin for $name: $words"
    }
    dict set references $name [get_full_name [lindex $words $at+1]]
  }
  return $references
}

if {![info exists ::env(VIEW_CORNER)]} {
  read_db $results/final.odb
  set block [ord::get_db_block]

  # abstract
  # every layer that the block uses is blocked whole, so the top routes
  # over the block only above M7
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # netlist
  file copy -force $results/final.v $views/$design.v

  # pin table
  # south and north edges are listed from west to east, west and east
  # edges from north to south, as flow/pin_order.tcl lays them out
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set rows {}
  set supplies {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
          lappend supplies [list $name [string tolower [$bterm getSigType]] $layer $x $y]
          continue
        }
        if {[$box yMin] == [$die yMin]} {
          set edge south
          set key $x
        } elseif {[$box yMax] == [$die yMax]} {
          set edge north
          set key $x
        } elseif {[$box xMin] == [$die xMin]} {
          set edge west
          set key [expr {-$y}]
        } elseif {[$box xMax] == [$die xMax]} {
          set edge east
          set key [expr {-$y}]
        } else {
          error "pin $name is not on an edge of the die"
        }
        lappend rows [list $edge $key $name [string tolower [$bterm getIoType]] $layer $x $y]
      }
    }
  }

  source $flow_dir/pin_order.tcl
  set table [open $views/${design}_pins.csv w]
  puts $table "pin,direction,edge,layer,x_um,y_um,order"
  foreach edge {south west north east} {
    set placed [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]]
    set planned [lmap entry $pin_order {
      if {[lindex $entry 0] ne $edge} continue
      lindex $entry 1
    }]
    set names [lmap row $placed {lindex $row 2}]
    if {$names ne $planned} {
      error "the $edge edge does not hold the pins in the order of flow/pin_order.tcl"
    }
    set order 0
    foreach row $placed {
      lassign $row edge key name direction layer x y
      puts $table [format "%s,%s,%s,%s,%.3f,%.3f,%d" $name $direction $edge $layer \
        [expr {double($x) / $units}] [expr {double($y) / $units}] [incr order]]
    }
  }
  foreach row [lsort -index 0 [lsort -integer -index 3 $supplies]] {
    lassign $row name direction layer x y
    puts $table [format "%s,%s,core,%s,%.3f,%.3f," $name $direction $layer \
      [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  close $table

  # parasitics in a run of the extractor
  set ::env(VIEW_STEP) parasitics
  exec openroad -exit -no_init -no_splash -threads 4 [info script] > $views/parasitics.log 2>@1
  unset ::env(VIEW_STEP)
  foreach corner $view_corners {
    if {![file exists $views/${design}_$corner.spef]} {
      error "the extraction wrote no SPEF for $corner, see $views/parasitics.log"
    }
  }
} else {
  # constraints and timing model of one corner
  # with several corners loaded, every model takes the slow corner's
  # clock-to-output, so each corner has a run of its own
  set corner $::env(VIEW_CORNER)
  if {$corner ni $view_corners} {
    error "VIEW_CORNER must be one of $view_corners, not $corner"
  }
  set libs [lmap lib $slow_lib_files {string map [list _SS_ _${corner}_] $lib}]

  read_db $results/final.odb
  foreach lib $libs {
    read_liberty $lib
  }
  read_spef $views/${design}_$corner.spef
  set ::clock_tree_built 1
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE) [dict get $corner_roles $corner]

  # functional constraints as sign-off reads them at this corner
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set references [reference_pins]
  flatten_sdc $::env(SDC_FILE) func $corner $references $views/func_$corner.sdc

  # the timing model would count the clock ports' driving cell into every
  # arc, so it is written from the same constraints without it
  set model_sdc $views/func_model_$corner.sdc
  flatten_sdc $::env(SDC_FILE) func $corner $references $model_sdc set_driving_cell

  # timing model
  # the first new mode takes the place of the functional one, with its
  # scene, and starts without constraints
  set_mode model
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]

  # the router's timer may count gate inputs that carry one signal as
  # switching together, which sign-off's timer and the chip top's do not.
  # the setting that times them one by one is the router's own, so it comes
  # from tools/ through VIEW_MODEL_HOOK.
  if {[info exists ::env(VIEW_MODEL_HOOK)]} {
    source $::env(VIEW_MODEL_HOOK)
  }
  set liberty $views/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $liberty

  # shift constraints
  set_mode shift
  define_scene shift -mode shift -liberty $libs
  read_spef $views/${design}_$corner.spef
  set ::env(SIGNOFF_MODE) shift
  read_sdc $::env(SHIFT_SDC_FILE)
  set_propagated_clock [all_clocks]
  flatten_sdc $::env(SHIFT_SDC_FILE) shift $corner [reference_pins] $views/shift_$corner.sdc

  # caveat on the SRAMs
  set source [open $liberty]
  set text [read $source]
  close $source
  set note "/* Arcs and checks through the SRAMs rest on their typical-corner view\n   under the derates of func_$corner.sdc, so they are estimates. */\n"
  set model [open $liberty w]
  puts -nonewline $model $note$text
  close $model
}
