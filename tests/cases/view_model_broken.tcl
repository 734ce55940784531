# a copy of a delivered timing model in which the setup of ing_pkt_data[5]
# to core_clk is 20 ps longer at every slew
lassign $argv source_lib broken_lib

set source [open $source_lib]
set lines [split [read -nonewline $source] \n]
close $source

set state find_pin
set out {}
foreach line $lines {
  switch $state {
    find_pin {
      if {[string match {*pin("ing_pkt_data\[5\]")*} $line]} {
        set state find_setup
      }
    }
    find_setup {
      if {[string match "*timing_type : setup_rising;*" $line]} {
        set state find_values
      }
    }
    find_values - in_values {
      if {$state eq "in_values" || [string match "*values(*" $line]} {
        set state in_values
        set line [regsub -all {(-?[0-9]+\.?[0-9]*)(?=[,"])} $line "\[format %.2f \[expr {\\1 + 20}\]\]"]
        set line [subst -novariables -nobackslashes $line]
        if {[string match "*);*" $line]} {
          set state done
        }
      }
    }
  }
  lappend out $line
}

if {$state ne "done"} {
  error "no setup table of ing_pkt_data\[5\] in $source_lib"
}
set broken [open $broken_lib w]
puts $broken [join $out \n]
close $broken
