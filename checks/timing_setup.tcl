set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/timing.tcl

if {[info exists ::env(TIMED_DESIGN)]} {
  set design $::env(TIMED_DESIGN)
} else {
  set design $::env(RESULTS_DIR)/final.odb
}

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

# design and constraints
# an input that cannot be read ends the report at once, since every later
# figure would be missing
proc give_up {item detail} {
  result 0 $item $detail
  finish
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

set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  give_up input "cannot read the constraints $::env(SDC_FILE): $message"
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# parasitics
# a routed design is extracted, a placed one estimated
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    give_up input "cannot extract the wiring of $design: $message"
  }
  close [file tempfile spef report.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "design $design, parasitics $parasitics"

# early and late arrival at a pin from the rising edge of a clock, for a
# rising and a falling signal. a missing edge is left empty.
proc arrivals {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) "
  set at [string first $head $text]
  if {$at < 0} {
    return {}
  }
  set line [lindex [split [string range $text [expr {$at + [string length $head]}] end] \n] 0]
  if {![regexp {^r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
    return {}
  }
  lmap time [list $rise_early $rise_late $fall_early $fall_late] {
    expr {[string is double -strict $time] ? $time : ""}
  }
}
