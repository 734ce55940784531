# a copy of delivered constraints in which the packet stream budgets count
# from the edge of core_clk at its port instead of from the register nearest
# the clock's mean arrival
lassign $argv source_sdc broken_sdc

set source [open $source_sdc]
set lines [split [read -nonewline $source] \n]
close $source

set changed 0
set out {}
foreach line $lines {
  if {[regexp {^set_(input|output)_delay -clock core_clk } $line]} {
    incr changed [regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line]
  }
  lappend out $line
}

if {$changed == 0} {
  error "no budget on core_clk with a reference pin in $source_sdc"
}
set broken [open $broken_sdc w]
puts $broken [join $out \n]
close $broken
