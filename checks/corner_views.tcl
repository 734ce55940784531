#!/usr/bin/env tclsh
# usage: corner_views.tcl SETTINGS_TCL NETLIST_OR_DEF...

if {[llength $argv] < 2} {
  puts stderr "usage: corner_views.tcl SETTINGS_TCL NETLIST_OR_DEF..."
  exit 2
}
set settings [lindex $argv 0]
set designs [lrange $argv 1 end]

proc fail {message} {
  puts "corner_views: FAIL: $message"
  exit 1
}

# library lists and barred cells of the flow
if {[catch {source $settings} message]} {
  fail "cannot read $settings: $message"
}
foreach name {slow_lib_files dont_use_cells} {
  if {![info exists $name]} {
    fail "$settings sets no $name"
  }
}

# every corner that sign-off times, read into one timer run
set script [file tempfile script_path corner_views.tcl]
puts $script "define_corners SS TT FF"
foreach corner {SS TT FF} {
  foreach lib $slow_lib_files {
    if {[string match *fakeram* $lib]} continue
    set path [string map [list _SS_ _${corner}_] $lib]
    if {![file readable $path]} {
      fail "cannot read $path"
    }
    puts $script "read_liberty -corner $corner $path"
  }
}
puts $script "puts \"libraries read: \[llength \[get_libs *\]\]\""
close $script

set stopped [catch {exec sta -no_init -exit $script_path 2>@1} log]
file delete $script_path
if {$stopped} {
  fail "the timer stopped: [lindex [split $log \n] end]"
}
if {![regexp {libraries read: (\d+)} $log -> library_count] || $library_count != 3 * ([llength $slow_lib_files] - 2)} {
  fail "the timer did not read every library"
}

# a cell whose arcs differ between corners loses them in a timer run with
# several corners, so it must stay out of the design
set disagreeing [dict create]
foreach line [split $log \n] {
  if {[regexp {^Warning \d+: cell ([^/ ]+)/(\S+) (.*) not found in cell ([^/ ]+)/} $line -> library cell arc first]} {
    dict lappend disagreeing $cell "$arc ($library against $first)"
  }
}
puts "corner_views: [dict size $disagreeing] cells whose views differ between SS, TT and FF"
dict for {cell arcs} $disagreeing {
  puts "  $cell: [llength [lsort -unique $arcs]] arcs"
}

set failures 0
dict for {cell arcs} $disagreeing {
  set barred 0
  foreach pattern $dont_use_cells {
    if {[string match $pattern $cell]} {
      set barred 1
    }
  }
  if {!$barred} {
    puts "FAIL  barred: $cell is not in the flow's dont_use_cells"
    incr failures
  }
}

# instances of such cells in each netlist or layout
foreach path $designs {
  if {[catch {open $path} channel]} {
    fail "cannot read $path"
  }
  set text [read $channel]
  close $channel
  set count 0
  dict for {cell arcs} $disagreeing {
    set found [regexp -all -- "\[ \t\]$cell\[ \t\]" $text]
    if {$found > 0} {
      puts "FAIL  used: $found instances of $cell in $path"
      incr failures
      incr count $found
    }
  }
  if {$count == 0} {
    puts "ok    used: none in $path"
  }
}

if {$failures > 0} {
  puts "corner_views: FAIL: $failures items"
  exit 1
}
puts "corner_views: PASS"
