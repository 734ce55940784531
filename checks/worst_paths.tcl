source [file join [file dirname [info script]] .. flow settings.tcl]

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
  exit 0
}

proc give_up {item detail} {
  result 0 $item $detail
  finish
}

# mode, corner and inputs
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE SIGNOFF_DIR PATHS_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up input "$name is not set"
  }
}
set mode $::env(SIGNOFF_MODE)
set corner $::env(SIGNOFF_CORNER)
set signoff_dir $::env(SIGNOFF_DIR)
set run $mode/$corner
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set design [setting TIMED_DESIGN $signoff_dir/layout/final.odb]
set spef [setting TIMED_SPEF $signoff_dir/parasitics/$corner.spef]
set sdc [setting TIMED_SDC [setting MODE_SDC constraints/$mode.sdc]]
set reference [setting SIGNOFF_TIMING $signoff_dir/timing/$mode/$corner]
set paths_per_group [setting PATHS_PER_GROUP 3]
set helper /opt/signoff/sdc.tcl

# libraries in sign-off's order. sign-off reads its own copy of a library
# where it keeps one under liberty/ (the sequential cells, whose clock gates
# lose the condition on their falling output arc), so that copy is read too.
set libraries {}
foreach flavour {RVT LVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set library $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_$date.lib
    if {$family ne "SEQ"} {
      append library .gz
    }
    if {[file readable $signoff_dir/liberty$library]} {
      set library $signoff_dir/liberty$library
    }
    lappend libraries $library
  }
}
foreach macro $macro_masters {
  lappend libraries $platform_dir/lib/NLDM/$macro.lib
}

foreach file [concat $libraries [list $design $spef $sdc $helper]] {
  if {![file readable $file]} {
    give_up input "cannot read $file"
  }
}

# the kit's libraries give timing groups on output pins, which the timer
# ignores with a warning for each
suppress_message STA 1212

foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    give_up input "cannot read $library: $message"
  }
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
  give_up input "cannot read $design: [lindex [split $message \n] 0]"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  give_up input "$design holds no placed design"
}

proc read_parasitics {spef} {
  set channel [open $spef]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  set failed [catch {read_spef $spef} message]
  sta::set_path_divider /
  if {$failed} {
    give_up input "cannot read $spef: $message"
  }
}

# the port delays of the constraints follow the mean clock arrival, so the
# wires are read before the constraints. they are read once more after them,
# because the timer keeps the nets' reduced models from that first search,
# which the port loads of the constraints do not reach.
read_parasitics $spef

foreach name {SIGNOFF_CORNER SIGNOFF_ROLE SIGNOFF_MODE} {
  set ::$name $::env($name)
}
if {[catch {uplevel #0 [list source $helper]} message]} {
  give_up input "cannot source $helper: $message"
}
set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $sdc]} message]} {
  give_up input "cannot read $sdc: $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

read_parasitics $spef

set_cmd_units -time ps
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 4

# sign-off's own slacks of each group in rank order, from its report in ns
proc signoff_slacks {file} {
  set slacks {}
  if {[catch {open $file} channel]} {
    give_up reference "cannot read $file"
  }
  set group ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^Path Group: (.+)$} $line -> group]} {
      continue
    }
    if {[regexp {^\s+(-?[0-9.]+)\s+slack \(} $line -> slack]} {
      if {$group eq ""} {
        close $channel
        give_up reference "$file gives a slack outside a path group"
      }
      dict lappend slacks $group [expr {$slack * 1000.0}]
      set group ""
    }
  }
  close $channel
  return $slacks
}

# the lines of a path report that name no pin
set report_labels {
  {clock \S+ \((rise|fall) edge\)} {clock source latency} {clock network delay \(\w+\)}
  {input external delay} {output external delay} max_delay min_delay {clock uncertainty}
  {clock reconvergence pessimism} {library (setup|hold) time} {time borrowed from endpoint}
  {time given to startpoint}
}
set known_labels "^([join $report_labels |])\$"

# the timer's full report of one path, cut into the launch side up to the
# data arrival and the capture side up to the data required time
proc report_lines {end} {
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set found [dict create launch {} capture {} arrival "" slack ""]
  set side launch
  foreach line [split $text \n] {
    if {[regexp {^\s*$|^-+$|^(Startpoint|Endpoint|Path Group|Path Type): |^\s+\(.*\)$|^\s+Delay\s+Time\s+Description$} $line]} {
      continue
    }
    if {[regexp {^\s+(-?[0-9.]+)\s+(data arrival time|data required time|slack \(\w+\))$} $line -> time label]} {
      if {$label eq "data arrival time" && $side eq "launch"} {
        dict set found arrival $time
        set side capture
      } elseif {$label eq "data required time" && $side eq "capture"} {
        set side summary
      } elseif {[string match slack* $label]} {
        dict set found slack $time
        break
      }
      continue
    }
    if {$side eq "summary"} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v] )?(.+)$} $line -> delay time label]} {
      set pin ""
      regexp {^(\S+) \(\S+\)$} $label -> pin
      if {$pin eq "" && ![regexp $::known_labels $label]} {
        return [list error "unknown line: [string trim $line]"]
      }
      dict lappend found $side [list $delay $time $pin $label]
      continue
    }
    return [list error "unknown line: [string trim $line]"]
  }
  if {[dict get $found slack] eq ""} {
    return [list error "no slack in the report"]
  }
  return [list ok $found]
}

proc on_macro {instance} {
  [[sta::sta_to_db_inst $instance] getMaster] isBlock
}

# the kit's hold delay cells, HB1xp67 to HB4xp67
proc is_delay_cell {instance} {
  string match HB*xp67_* [[$instance liberty_cell] name]
}

# delay of the timing arcs from one pin to another without the derates, the
# largest of the late side or the smallest of the early side. from empty
# takes the clock-to-output arcs of a register, latch or SRAM.
proc base_delay {from to transition side} {
  set best ""
  set edges [[lindex [$to vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {$from eq "" ? ![string match "*to Q" [$edge role]] : [$edge from_pin] ne $from} {
      continue
    }
    foreach arc [$edge timing_arcs] {
      if {[$arc to_edge_name] ne $transition} {
        continue
      }
      lassign [$edge arc_delays $arc] early late
      set delay [expr {$side eq "max" ? $late : $early}]
      if {$best eq "" || ($side eq "max" ? $delay > $best : $delay < $best)} {
        set best $delay
      }
    }
  }
  $edges finish
  if {$best eq ""} {
    return ""
  }
  return [expr {$best * 1e12}]
}

# the figures of one path, all in ps
proc describe {end side} {
  lassign [report_lines $end] status found
  if {$status ne "ok"} {
    return [list error $found]
  }
  set start [get_property $end startpoint]
  set start_name [get_full_name $start]
  set figures [dict create slack [dict get $found slack] external 0.0 library 0.0 \
    uncertainty 0.0 crpr 0.0 bound "" launch "" capture ""]

  # launch side: clock edge, clock pin, external delay and the first arc
  set launch_edge ""
  set input_delay 0.0
  set previous 0.0
  set before_data ""
  set first_delay ""
  foreach line [dict get $found launch] {
    lassign $line delay time pin label
    if {[regexp {^clock \S+ \((rise|fall) edge\)$} $label]} {
      set launch_edge $time
    } elseif {$label eq "input external delay"} {
      set before_data $previous
      set input_delay $delay
    } elseif {$pin eq $start_name && $first_delay eq ""} {
      if {$before_data eq ""} {
        set before_data $previous
      }
      set first_delay $delay
    }
    set previous $time
  }
  if {$first_delay eq ""} {
    return [list error "the report does not reach the startpoint $start_name"]
  }
  if {$launch_edge ne ""} {
    dict set figures launch [expr {$before_data - $launch_edge}]
  }

  # capture side: clock edge, clock pin and the terms of the check
  set capture_edge ""
  set clock_pin ""
  foreach line [dict get $found capture] {
    lassign $line delay time pin label
    switch -regexp -- $label {
      {^clock \S+ \((rise|fall) edge\)$} { set capture_edge $time }
      {^(max|min)_delay$} { dict set figures bound $delay }
      {^clock uncertainty$} { dict set figures uncertainty [expr {abs($delay)}] }
      {^clock reconvergence pessimism$} { dict set figures crpr [expr {abs($delay)}] }
      {^library (setup|hold) time$} { dict set figures library [expr {abs($delay)}] }
      {^output external delay$} { dict set figures external [expr {[dict get $figures external] + abs($delay)}] }
    }
    if {$pin ne ""} {
      set clock_pin $time
    }
  }
  if {$capture_edge ne "" && $clock_pin ne ""} {
    dict set figures capture [expr {$clock_pin - $capture_edge}]
  }
  if {[dict get $figures bound] eq ""} {
    if {$capture_edge eq "" || $launch_edge eq ""} {
      return [list error "neither clock edges nor a delay bound in the report"]
    }
    dict set figures bound [expr {$capture_edge - $launch_edge}]
  }

  # data path: cell and wire arcs between the points of the path
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set sram_delay 0.0
  set chain_cells 0
  set chain_delay 0.0
  set derate 0.0
  set points [get_property $end points]
  set first [lindex $points 0]
  set transitions {^ rise v fall}
  if {![$start is_top_level_port]} {
    set instance [$start instance]
    incr cells
    set cell_delay $first_delay
    if {[on_macro $instance]} {
      set sram_delay $first_delay
    }
    set base [base_delay "" $start [dict get $transitions [$first edge]] $side]
    if {$base eq ""} {
      return [list error "no clock-to-output arc at $start_name"]
    }
    set derate [expr {$first_delay - $base}]
  }
  set previous $first
  foreach point [lrange $points 1 end] {
    set from [$previous pin]
    set to [$point pin]
    set delay [expr {([$point arrival] - [$previous arrival]) * 1e12}]
    set base [base_delay $from $to [dict get $transitions [$point edge]] $side]
    if {$base eq ""} {
      return [list error "no arc from [get_full_name $from] to [get_full_name $to]"]
    }
    set derate [expr {$derate + $delay - $base}]
    if {![$from is_top_level_port] && ![$to is_top_level_port] && [$from instance] eq [$to instance]} {
      set instance [$to instance]
      incr cells
      set cell_delay [expr {$cell_delay + $delay}]
      if {[on_macro $instance]} {
        set sram_delay [expr {$sram_delay + $delay}]
      }
      if {[is_delay_cell $instance]} {
        incr chain_cells
        set chain_delay [expr {$chain_delay + $delay}]
      }
    } else {
      set wire_delay [expr {$wire_delay + $delay}]
    }
    set previous $point
  }

  # the pieces must add up to the timer's own arrival
  set arrival [expr {$before_data + $input_delay + $cell_delay + $wire_delay}]
  if {abs($arrival - [dict get $found arrival]) > 0.01} {
    return [list error [format "arrival %.4f ps from the pieces, %.4f ps in the report" $arrival [dict get $found arrival]]]
  }

  dict set figures external [expr {[dict get $figures external] + $input_delay}]
  dict set figures start $start_name
  dict set figures end [get_full_name [$end pin]]
  dict set figures cells $cells
  dict set figures cell_delay $cell_delay
  dict set figures wire_delay $wire_delay
  dict set figures sram_delay $sram_delay
  dict set figures chain_cells $chain_cells
  dict set figures chain_delay $chain_delay
  dict set figures derate $derate
  return [list ok $figures]
}

# what takes the most of the path's budget
proc dominant {figures side} {
  dict with figures {}
  set data [expr {$cell_delay + $wire_delay}]
  if {$sram_delay > 0} {
    return "SRAM access"
  }
  if {$data > 0 && $chain_delay >= $data / 3.0} {
    return "hold delay chain"
  }
  set skew 0.0
  if {$launch ne "" && $capture ne ""} {
    set skew [expr {$side eq "max" ? $launch - $capture - $crpr : $capture - $launch - $crpr}]
  }
  if {$side eq "max"} {
    if {$skew >= 0.1 * $bound} {
      return "clock skew"
    }
    if {$data > 0 && $wire_delay >= $data / 3.0} {
      return wire
    }
    if {$external >= 0.5 * $bound} {
      return "port budget"
    }
    return "logic depth"
  }
  set largest ""
  foreach {name value} [list "clock skew" $skew uncertainty $uncertainty "hold time" $library derate [expr {-$derate}]] {
    if {$largest eq "" || $value > $top} {
      set largest $name
      set top $value
    }
  }
  return $largest
}

proc ps {value} {
  if {$value eq ""} {
    return -
  }
  format %.1f $value
}

proc row {fields figures} {
  set chain -
  if {[dict get $figures chain_cells] > 0} {
    set chain [format "%d/%.1f" [dict get $figures chain_cells] [dict get $figures chain_delay]]
  }
  concat $fields [list [ps [dict get $figures slack]] [dict get $figures start] [dict get $figures end] \
    [dict get $figures cells] [ps [dict get $figures cell_delay]] [ps [dict get $figures wire_delay]] \
    [ps [dict get $figures sram_delay]] $chain [ps [dict get $figures derate]] [ps [dict get $figures launch]] \
    [ps [dict get $figures capture]] [ps [dict get $figures crpr]] [ps [dict get $figures uncertainty]] \
    [dict get $figures dominant]]
}

set figure_columns {slack_ps startpoint endpoint cells cell_ps wire_ps sram_ps chain_ps derate_ps launch_ps \
  capture_ps crpr_ps uncertainty_ps dominant}
set path_rows {}
set crossing_rows {}

# the clocks' groups must hold paths at both checks, and the max delays of
# the ports and crossings theirs at setup
set clocks [lmap clock [all_clocks] { get_name $clock }]
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
foreach {check side} {setup max hold min} {
  set expected $clocks
  if {$check eq "setup"} {
    lappend expected "path delay"
  }
  set file $reference/$check.rpt
  set signoff [signoff_slacks $file]
  foreach group [lsort -unique [concat $groups [dict keys $signoff]]] {
    set item $run/$check/$group
    set ends {}
    if {$group in $groups} {
      set ends [sta::find_timing_paths -path_delay $side -path_group [list $group] \
        -group_path_count $paths_per_group -endpoint_path_count 1]
    }
    if {[llength $ends] == 0} {
      if {$group in $expected || [dict exists $signoff $group]} {
        result 0 $item "no path"
      }
      continue
    }
    set rank 0
    set slacks {}
    set labels {}
    foreach end $ends {
      incr rank
      lassign [describe $end $side] status figures
      if {$status ne "ok"} {
        result 0 $item "cannot classify path $rank to [get_full_name [$end pin]]: $figures"
        continue
      }
      dict set figures dominant [dominant $figures $side]
      lappend path_rows [row [list $mode $corner $check $group $rank] $figures]
      lappend labels [dict get $figures dominant]
      lappend slacks $rank [dict get $figures slack]
    }
    if {[llength $slacks] == 0} {
      continue
    }
    if {![dict exists $signoff $group]} {
      result 0 $item [format "worst %+.1f ps, not in %s" [lindex $slacks 1] $file]
      continue
    }

    # every rank that sign-off lists must agree within 1 ps
    set theirs [dict get $signoff $group]
    set apart {}
    foreach {rank slack} $slacks {
      if {$rank <= [llength $theirs] && abs($slack - [lindex $theirs $rank-1]) > 1.0} {
        lappend apart $rank
      }
    }
    set detail [format "worst %+.1f ps, sign-off %+.1f ps, %s" [lindex $slacks 1] [lindex $theirs 0] \
      [join [lsort -unique $labels] ", "]]
    if {[llength $apart] > 0} {
      append detail ", more than 1 ps apart at rank [join $apart {, }]"
    }
    result [expr {[llength $apart] == 0}] $item $detail
  }
}

# the max delay group by launch and capture clock and bound, worst path of each
set ends [sta::find_timing_paths -path_delay max -path_group {{path delay}} -group_path_count 1000000 \
  -endpoint_path_count 1]
set crossings {}
foreach end $ends {
  set names {}
  foreach clock [list [get_property $end startpoint_clock] [$end target_clk]] {
    lappend names [expr {$clock in {"" NULL} ? "port" : [get_name $clock]}]
  }
  set bound [format %.0f [expr {([$end data_required_time] + [$end margin]) * 1e12}]]
  dict lappend crossings [list {*}$names $bound] $end
}
foreach key [lsort -dictionary [dict keys $crossings]] {
  lassign $key from to bound
  set members [dict get $crossings $key]
  set end [lindex $members 0]
  foreach other $members {
    if {[$other slack] < [$end slack]} {
      set end $other
    }
  }
  lassign [describe $end max] status figures
  if {$status ne "ok"} {
    result 0 "$run/setup/path delay/$from>$to" "cannot classify the path to [get_full_name [$end pin]]: $figures"
    continue
  }
  dict set figures dominant [dominant $figures max]
  lappend crossing_rows [row [list $mode $corner $from $to $bound [llength $members]] $figures]
}

# worst read from and write into the SRAMs at each check, which the groups'
# first ranks can leave out
set srams [get_cells -quiet -filter "ref_name =~ fakeram7_*" *]
set sram_rows {}
if {[llength $srams] > 0} {
  set sram_pins [dict create \
    read [list -through [get_pins -of_objects $srams -filter "direction == output"]] \
    write [list -to [get_pins -of_objects $srams -filter "direction == input"]]]
  foreach {check side} {setup max hold min} {
    dict for {direction selection} $sram_pins {
      set item $run/$check/sram/$direction
      set end [lindex [sta::find_timing_paths -path_delay $side {*}$selection -group_path_count 1 -endpoint_path_count 1] 0]
      if {$end eq ""} {
        result 0 $item "no path"
        continue
      }
      lassign [describe $end $side] status figures
      if {$status ne "ok"} {
        result 0 $item "cannot classify the path to [get_full_name [$end pin]]: $figures"
        continue
      }
      dict set figures dominant [dominant $figures $side]
      lappend sram_rows [row [list $mode $corner $check $direction] $figures]
      puts [format "note  %s: %+.1f ps, %s" $item [dict get $figures slack] [dict get $figures dominant]]
    }
  }
}

# plain text tables with aligned columns
proc table {columns rows} {
  set widths [lmap column $columns { string length $column }]
  foreach row $rows {
    set index 0
    foreach value $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
      incr index
    }
  }
  set lines {}
  foreach row [concat [list $columns] $rows] {
    set cells {}
    foreach value $row width $widths {
      lappend cells [format %-*s $width $value]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  join $lines \n
}

set channel [open $::env(PATHS_TABLE) w]
puts $channel [table [concat {mode corner check group rank} $figure_columns] $path_rows]
puts $channel ""
puts $channel [table [concat {mode corner launch capture bound_ps ends} $figure_columns] $crossing_rows]
puts $channel ""
puts $channel [table [concat {mode corner check sram} $figure_columns] $sram_rows]
close $channel
puts "table $::env(PATHS_TABLE): [llength $path_rows] paths, [llength $crossing_rows] max delay crossings,\
  [llength $sram_rows] SRAM paths"

finish
