# breaks a copy of the delivered abstract in four ways that the abstract
# check must report: core_clk moved by one pin pitch, scan_en on M3, the
# obstruction on M3 cut to the west half and the VDD straps on M6.
lassign $argv source_lef broken_lef

set source [open $source_lef]
set lines [split [read -nonewline $source] \n]
close $source

set pin ""
set in_obstruction 0
set obstruction_layer ""
set moved 0
set out {}
foreach line $lines {
  set words [string trim $line]
  if {[regexp {^PIN (\S+)$} $words -> name]} {
    set pin $name
  } elseif {[regexp {^END (\S+)$} $words -> name] && $name eq $pin} {
    set pin ""
  } elseif {$words eq "OBS"} {
    set in_obstruction 1
  } elseif {$words eq "END" && $in_obstruction} {
    set in_obstruction 0
  }

  if {$in_obstruction && [regexp {^LAYER (\S+) ;$} $words -> layer]} {
    set obstruction_layer $layer
  }
  if {$in_obstruction && $obstruction_layer eq "M3" && [regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $words -> left bottom right top]} {
    set line [format "     RECT  %s %s %.3f %s ;" $left $bottom [expr {($left + $right) / 2.0}] $top]
  }

  if {$pin eq "core_clk" && !$moved && [regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $words -> left bottom right top]} {
    set line [format "        RECT  %.3f %s %.3f %s ;" [expr {$left + 0.384}] $bottom [expr {$right + 0.384}] $top]
    set moved 1
  }
  if {$pin eq "scan_en"} {
    set line [string map {"LAYER M4 ;" "LAYER M3 ;"} $line]
  }
  if {$pin eq "VDD"} {
    set line [string map {"LAYER M7 ;" "LAYER M6 ;"} $line]
  }
  lappend out $line
}

if {!$moved} {
  error "no core_clk shape in $source_lef"
}
set broken [open $broken_lef w]
puts $broken [join $out \n]
close $broken
