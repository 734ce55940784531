# south edge from west to east, west edge from north to south
set pin_order {}

proc add_pins {edge name {width 0}} {
  global pin_order
  if {$width == 0} {
    lappend pin_order [list $edge $name]
    return
  }
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pin_order [list $edge "$name\[$bit\]"]
  }
}

# ingress stream
add_pins south ing_pkt_valid
add_pins south ing_pkt_ready
add_pins south ing_pkt_data 128
add_pins south ing_pkt_sop
add_pins south ing_pkt_eop
add_pins south ing_pkt_bytes 4
add_pins south ing_pkt_dest 4

# transmit lanes, clock in the middle of the four
add_pins south tx_data0 66
add_pins south tx_data1 66
add_pins south tx_clk
add_pins south tx_data2 66
add_pins south tx_data3 66

add_pins south core_clk

# receive lanes
foreach lane {0 1 2 3} {
  add_pins south rx_clk$lane
  add_pins south rx_valid$lane
  add_pins south rx_data$lane 66
}

# egress stream
add_pins south egr_pkt_valid
add_pins south egr_pkt_ready
add_pins south egr_pkt_data 128
add_pins south egr_pkt_sop
add_pins south egr_pkt_eop
add_pins south egr_pkt_bytes 4
add_pins south egr_pkt_source 4
add_pins south egr_pkt_error

# control port
add_pins west ctl_req
add_pins west ctl_write
add_pins west ctl_addr 8
add_pins west ctl_wdata 32
add_pins west ctl_rdata 32
add_pins west ctl_ack

# resets
add_pins west core_rst_n
add_pins west tx_rst_n
foreach lane {0 1 2 3} {
  add_pins west rx_rst${lane}_n
}

# scan
add_pins west scan_en
add_pins west scan_in 8
add_pins west scan_out 8
