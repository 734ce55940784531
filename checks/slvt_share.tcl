#!/usr/bin/env tclsh
# usage: slvt_share.tcl NETLIST_OR_DEF LIMIT_PERCENT

if {[llength $argv] != 2} {
  puts stderr "usage: slvt_share.tcl NETLIST_OR_DEF LIMIT_PERCENT"
  exit 2
}
lassign $argv path limit

proc fail {message} {
  puts "slvt_share: FAIL: $message"
  exit 1
}

if {![string is double -strict $limit]} {
  fail "limit $limit is not a number"
}

set format [file extension [regsub {\.gz$} $path {}]]
if {$format ni {.v .def}} {
  fail "$path is neither a Verilog netlist (.v) nor a DEF file (.def)"
}
if {[catch {open $path} channel]} {
  fail "cannot read $path"
}
if {[string match *.gz $path]} {
  zlib push gunzip $channel
}

# masters of the placed instances
set masters {}
if {$format eq ".def"} {
  set section ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+\d+} $line]} {
      set section components
    } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set section done
    } elseif {$section eq "components" && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      lappend masters $master
    }
  }
} else {
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\(} $line -> master name] && $master ni {module input output inout wire assign}} {
      lappend masters $master
    }
  }
}
close $channel

# the kit's cells end in their threshold flavour, and tap, filler and decap
# cells are left out because they hold no logic
set cells 0
set slvt 0
set physical 0
foreach master $masters {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
    continue
  }
  incr cells
  incr slvt [expr {$flavour eq "SL"}]
}
if {$cells == 0} {
  fail "no standard cells found in $path"
}

set share [expr {100.0 * $slvt / $cells}]
set summary [format "%d of %d standard cells are SLVT (%.2f%%), limit %s%%, %d tap, filler and decap cells not counted, in %s" \
  $slvt $cells $share $limit $physical $path]
if {$share > $limit} {
  fail $summary
}
puts "slvt_share: pass: $summary"
