source [file join [file dirname [info script]] timing_setup.tcl]

set max_skew 80.0
set max_insertion 350.0
set clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}
set core_macros 8

proc on_sram {pin} {
  [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
}

# each sink's arrival is taken midway between its early and late arrival,
# which is its arrival without the derates of the constraints
foreach name $clocks {
  set clock [get_clocks -quiet $name]
  if {[llength $clock] == 0} {
    result 0 $name "no such clock in $::env(SDC_FILE)"
    continue
  }
  set sinks [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  set macros 0
  foreach pin $sinks {
    if {[on_sram $pin]} {
      incr macros
    }
  }
  if {[llength $sinks] == 0} {
    result 0 $name "reaches no register"
    continue
  }
  if {$name eq "core_clk" && $macros != $core_macros} {
    result 0 $name/sram "$macros SRAM clock pins among the sinks, $core_macros expected"
  }

  foreach scene {slow fast} {
    set earliest ""
    set latest ""
    set unread {}
    set sram_times {}
    set register_times {}
    foreach pin $sinks {
      lassign [arrivals $pin $name $scene] early late
      if {$early eq "" || $late eq ""} {
        lappend unread [get_full_name $pin]
        continue
      }
      set time [expr {($early + $late) / 2.0}]
      if {[on_sram $pin]} {
        lappend sram_times $time
      } else {
        lappend register_times $time
      }
      if {$earliest eq "" || $time < [lindex $earliest 0]} {
        set earliest [list $time [get_full_name $pin]]
      }
      if {$latest eq "" || $time > [lindex $latest 0]} {
        set latest [list $time [get_full_name $pin]]
      }
    }
    if {[llength $unread] > 0} {
      result 0 $name/$scene/arrival "no arrival at [llength $unread] of [llength $sinks] sinks, first [lindex $unread 0]"
      continue
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set insertion [lindex $latest 0]
    result [expr {$skew <= $max_skew}] $name/$scene/skew [format \
      "%.1f ps (limit %.0f) over %d sinks, %d SRAM, from %.1f at %s to %.1f at %s" \
      $skew $max_skew [llength $sinks] $macros \
      [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]
    if {[llength $sram_times] > 0} {
      puts [format "note  %s/%s/sram: SRAM clock pins %.1f to %.1f ps, registers %.1f to %.1f ps" \
        $name $scene [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] \
        [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times]]
    }
    result [expr {$insertion <= $max_insertion}] $name/$scene/insertion [format \
      "%.1f ps (limit %.0f)" $insertion $max_insertion]
  }
}

finish
