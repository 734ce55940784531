# test clock on all six clock ports
create_clock -name scan_clk -period 10000 [get_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}]

set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have only a typical view, so their delays and checks are derated
# late by 45% at the slow corner, the kit's slow-to-typical ratio of a
# flip-flop's clock-to-output, and by 10% at the other corners
set sram_late 1.45
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne "slow"} {
  set sram_late 1.10
}
set srams [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -late -cell_delay $sram_late $srams
set_timing_derate -late -cell_check $sram_late $srams
set_timing_derate -early -cell_delay 0.90 $srams

# the SRAM view gives a flat 50 ps hold at every corner, where the kit's
# flip-flops need up to 1.39 times their typical hold at the slow corner
# (69.2 ps against 49.9 ps). so the SRAM clock pins take 20 ps more hold
# uncertainty than every other endpoint, at every corner.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*" *] -filter "name == clk"]
set_clock_uncertainty -hold 30 $sram_clock_pins

# an uncertainty on a pin replaces its clock's for both checks, so the setup
# figure of the test clock is given again at the same pins
set_clock_uncertainty -setup 35 $sram_clock_pins

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# scan ports
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports
# the tester applies and strobes the lane and stream ports on the test clock
set data_inputs [get_ports {rx_data* rx_valid* ing_pkt_valid ing_pkt_data* ing_pkt_sop ing_pkt_eop ing_pkt_bytes* ing_pkt_dest* egr_pkt_ready}]
set data_outputs [get_ports {tx_data* ing_pkt_ready egr_pkt_valid egr_pkt_data* egr_pkt_sop egr_pkt_eop egr_pkt_bytes* egr_pkt_source* egr_pkt_error}]
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# control port
# the tester holds the control inputs still while it shifts
set control_inputs [get_ports {ctl_req ctl_write ctl_addr* ctl_wdata*}]
set_max_delay 10000 -ignore_clock_latency -from $control_inputs
# no hold check on inputs that do not move in shift
set_false_path -hold -from $control_inputs
# ctl_rdata and ctl_ack only answer a request, which the tester does not make in shift
set control_outputs [get_ports {ctl_rdata* ctl_ack}]
set_max_delay 10000 -ignore_clock_latency -to $control_outputs
# no hold check on outputs that a handshake qualifies
set_false_path -hold -to $control_outputs

# resets
# each reset input reaches only reset synchronizers, which take it in any phase
set reset_inputs [get_ports {core_rst_n tx_rst_n rx_rst0_n rx_rst1_n rx_rst2_n rx_rst3_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# no hold check into a reset synchronizer
set_false_path -hold -from $reset_inputs
