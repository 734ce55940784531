source [file join [file dirname [info script]] timing_setup.tcl]

set max_delay 500.0
set max_spread 100.0

# the 16 pointer buses: launch register, first synchronizer stage, and the
# clocks of both, by lane
set patterns {
  rx write {^g_rx_lane\[(\d+)\]\.u_rx_lane\.u_elastic_buffer\.u_write_pointer\.gray\[(\d+)\]}
           {^g_rx_lane\[(\d+)\]\.u_rx_lane\.u_elastic_buffer\.u_write_pointer_sync\.stage\[0\]\[(\d+)\]}
           {rx_clk$lane} core_clk
  rx read  {^g_rx_lane\[(\d+)\]\.u_rx_lane\.u_elastic_buffer\.u_read_pointer\.gray\[(\d+)\]}
           {^g_rx_lane\[(\d+)\]\.u_rx_lane\.u_elastic_buffer\.u_read_pointer_sync\.stage\[0\]\[(\d+)\]}
           core_clk {rx_clk$lane}
  tx write {^g_tx_lane\[(\d+)\]\.u_tx_lane\.u_fifo\.write_gray\[(\d+)\]}
           {^g_tx_lane\[(\d+)\]\.u_tx_lane\.u_fifo\.u_write_gray_sync\.stage\[0\]\[(\d+)\]}
           core_clk tx_clk
  tx read  {^g_tx_lane\[(\d+)\]\.u_tx_lane\.u_fifo\.read_gray\[(\d+)\]}
           {^g_tx_lane\[(\d+)\]\.u_tx_lane\.u_fifo\.u_read_gray_sync\.stage\[0\]\[(\d+)\]}
           tx_clk core_clk
}

# registers of each bus by bit
set found {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach {side pointer launch capture launch_clock capture_clock} $patterns {
    foreach role {launch capture} {
      if {[regexp [set $role] $name -> lane bit]} {
        dict set found "${side}_lane$lane/$pointer" $role $bit [sta::db_inst_to_sta $inst]
      }
    }
  }
}

foreach side {rx tx} {
  foreach lane {0 1 2 3} {
    foreach pointer {write read} {
      set bus ${side}_lane$lane/$pointer
      foreach {other_side other_pointer launch capture launch_clock capture_clock} $patterns {
        if {$other_side eq $side && $other_pointer eq $pointer} {
          set launch_clock [subst $launch_clock]
          set capture_clock [subst $capture_clock]
          break
        }
      }
      if {![dict exists $found $bus launch] || ![dict exists $found $bus capture]} {
        result 0 $bus "launch registers or first synchronizer stage not found"
        continue
      }
      set bits [lsort -integer [dict keys [dict get $found $bus launch]]]
      set stages [lsort -integer [dict keys [dict get $found $bus capture]]]
      if {$bits ne $stages || [llength $bits] < 2} {
        result 0 $bus "launch bits {$bits} do not match synchronizer bits {$stages}"
        continue
      }

      # delay from the launch clock pin to the first stage, and arrival
      # at the first stage against its own clock
      foreach scene {slow fast} {
        set delays {}
        set offsets {}
        set unread {}
        foreach bit $bits {
          set source [[dict get $found $bus launch $bit] find_pin CLK]
          set stage [dict get $found $bus capture $bit]
          set data [$stage find_pin D]
          set sink [$stage find_pin CLK]
          lassign [arrivals $source $launch_clock $scene] - launch_late
          lassign [arrivals $data $launch_clock $scene] - rise_late - fall_late
          lassign [arrivals $sink $capture_clock $scene] capture_early capture_late
          set data_late [tcl::mathfunc::max {*}[lmap time [list $rise_late $fall_late] {
            expr {$time eq "" ? -1e9 : $time}
          }]]
          if {$launch_late eq "" || $data_late < -1e8 || $capture_early eq "" || $capture_late eq ""} {
            lappend unread $bit
            continue
          }
          lappend delays [expr {$data_late - $launch_late}]
          lappend offsets [expr {$data_late - ($capture_early + $capture_late) / 2.0}]
        }
        if {[llength $unread] > 0} {
          result 0 $bus/$scene "no arrival for bits {$unread} from $launch_clock to $capture_clock"
          continue
        }
        set delay [tcl::mathfunc::max {*}$delays]
        set spread [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
        result [expr {$delay <= $max_delay}] $bus/$scene/delay [format \
          "%.1f ps (limit %.0f), %d bits from %s to %s" \
          $delay $max_delay [llength $bits] $launch_clock $capture_clock]
        result [expr {$spread <= $max_spread}] $bus/$scene/spread [format \
          "%.1f ps (limit %.0f)" $spread $max_spread]
      }
    }
  }
}

finish
