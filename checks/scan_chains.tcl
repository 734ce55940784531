#!/usr/bin/env tclsh
# usage: scan_chains.tcl NETLIST CHAIN_COUNT PLUSARG_FILE

if {[llength $argv] != 3} {
  puts stderr "usage: scan_chains.tcl NETLIST CHAIN_COUNT PLUSARG_FILE"
  exit 2
}
lassign $argv netlist chain_count plusarg_file

proc fail {message} {
  puts "scan_chains: FAIL: $message"
  exit 1
}

if {[catch {open $netlist} channel]} {
  fail "cannot read $netlist"
}
set text [read $channel]
close $channel
regsub -all {//[^\n]*} $text {} text

# instances and their pins, net loads, and the nets that assign joins
set masters [dict create]
set pins [dict create]
set loads [dict create]
set aliases [dict create]
set module_count 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^module\s} $statement]} {
    incr module_count
    continue
  }
  if {[regexp {^(input|output|inout|wire|endmodule)\M} $statement]} {
    continue
  }
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
    dict set aliases $left $right
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master inst connections]} {
    continue
  }
  dict set masters $inst $master
  foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
    set net [string trim $net]
    if {$net eq ""} {
      continue
    }
    dict set pins $inst $pin $net
    dict lappend loads $net [list $inst $pin]
  }
}
if {$module_count != 1 || [dict size $masters] == 0} {
  fail "$netlist holds $module_count modules and [dict size $masters] instances, expected one flat module"
}

# an output port is reached through the net that it is assigned from
set port_of [dict create]
dict for {left right} $aliases {
  if {[regexp {^scan_out\[(\d+)\]$} $left -> index]} {
    dict set port_of $right $index
  }
}
for {set index 0} {$index < $chain_count} {incr index} {
  dict set port_of "scan_out\[$index\]" $index
}

proc kind_of {master} {
  switch -regexp -- $master {
    {^SDF} {return flop}
    {^(DLL|DHL)} {return latch}
    {^(BUF|HB)} {return buffer}
    {^INV} {return inverter}
  }
  return other
}

# the scan inputs, latch inputs and output ports that a net reaches through
# buffers and inverters, each with the number of inversions on the way
proc scan_sinks {start} {
  global loads masters port_of
  set sinks {}
  set queue [list [list $start 0]]
  set seen [dict create $start 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {[dict exists $port_of $net]} {
      lappend sinks [list port [dict get $port_of $net] $inversions]
    }
    if {![dict exists $loads $net]} {
      continue
    }
    foreach load [dict get $loads $net] {
      lassign $load inst pin
      set kind [kind_of [dict get $masters $inst]]
      if {$kind eq "flop" && $pin eq "SI"} {
        lappend sinks [list flop $inst $inversions]
      } elseif {$kind eq "latch" && $pin eq "D"} {
        lappend sinks [list latch $inst $inversions]
      } elseif {($kind eq "buffer" || $kind eq "inverter") && $pin eq "A"} {
        set next [output_net $inst Y]
        if {$next ne "" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue [list $next [expr {$inversions + ($kind eq "inverter")}]]
        }
      }
    }
  }
  return $sinks
}

proc output_net {inst pin} {
  global pins
  if {[dict exists $pins $inst $pin]} {
    return [dict get $pins $inst $pin]
  }
  return ""
}

# each chain from its scan_in to its scan_out
set flop_total 0
set plusargs [list +chains=$chain_count]
set failures {}
puts [format "%-6s %8s %8s %10s" chain flops latches inversions]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_in\[$chain\]"
  set flops 0
  set latches 0
  set inversions 0
  set last "scan_in\[$chain\]"
  set visited [dict create]
  set status ""
  while {$status eq ""} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] == 0} {
      set status "broken after $last: net $net reaches no scan input and no scan_out"
      break
    }
    if {[llength $sinks] > 1} {
      set status "forks after $last: net $net reaches [llength $sinks] scan inputs or outputs"
      break
    }
    lassign [lindex $sinks 0] kind target path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {$target != $chain} {
        set status "ends on scan_out\[$target\]"
      } elseif {$flops == 0} {
        set status "holds no scan flip-flop"
      } else {
        set status ok
      }
      break
    }
    if {[dict exists $visited $target]} {
      set status "loops back to $target"
      break
    }
    dict set visited $target 1
    set last $target
    if {$kind eq "latch"} {
      incr latches
      set net [output_net $target Q]
    } else {
      incr flops
      set net [output_net $target QN]
      if {$net ne ""} {
        incr inversions
      } else {
        set net [output_net $target Q]
      }
    }
    if {$net eq ""} {
      set status "broken at $target: its output is not connected"
    }
  }
  incr flop_total $flops
  puts [format "%-6d %8d %8d %10d %s" $chain $flops $latches $inversions [expr {$status eq "ok" ? "" : "FAIL: $status"}]]
  if {$status ne "ok"} {
    lappend failures "chain $chain $status"
  }
  lappend plusargs +length$chain=$flops +invert$chain=[expr {$inversions % 2}]
}

# every scan flip-flop on a chain
# a flip-flop whose clock comes from a tie cell is a spare and stays off the
# chains
proc tied {net} {
  global loads masters
  if {[regexp {^1'b[01]$} $net]} {
    return 1
  }
  if {[dict exists $loads $net]} {
    foreach load [dict get $loads $net] {
      if {[string match TIE* [dict get $masters [lindex $load 0]]]} {
        return 1
      }
    }
  }
  return 0
}

set scan_flops 0
set spare_flops 0
dict for {inst master} $masters {
  if {[kind_of $master] ne "flop"} {
    continue
  }
  if {[tied [output_net $inst CLK]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
foreach net [dict keys $loads] {
  if {[regexp {^scan_in\[(\d+)\]$} $net -> index] && $index >= $chain_count} {
    lappend failures "scan_in\[$index\] is used, but only $chain_count chains are expected"
  }
}
if {$flop_total != $scan_flops} {
  lappend failures "$scan_flops scan flip-flops in the netlist, $flop_total of them on the chains"
}
if {[llength $failures] > 0} {
  fail [join $failures "; "]
}

set channel [open $plusarg_file w]
puts $channel [join $plusargs \n]
close $channel
puts "scan_chains: $flop_total scan flip-flops in $chain_count chains, $spare_flops spare flip-flops with a tied clock"
