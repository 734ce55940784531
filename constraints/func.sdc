# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_clk0 -period 1242 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 1242 [get_ports rx_clk1]
create_clock -name rx_clk2 -period 1242 [get_ports rx_clk2]
create_clock -name rx_clk3 -period 1242 [get_ports rx_clk3]
create_clock -name tx_clk -period 1242 [get_ports tx_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}]
set_clock_uncertainty -hold 10 [all_clocks]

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

# an uncertainty on a pin replaces its clock's for both checks, so a setup
# figure is given again at the same pins. it is the lane clocks' 35 ps, the
# largest of any clock, because a pin's figure is read as serving every clock.
set_clock_uncertainty -setup 35 $sram_clock_pins

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# scan_en is low in functional mode, which takes the clock gates' test enable
# and the scan muxes out of every functional path
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# receive lanes
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival rx_clk$lane]
  set lane_inputs [get_ports [list rx_data$lane* rx_valid$lane]]
  set_input_delay {*}$outside -max 520 $lane_inputs
  set_input_delay {*}$outside -min 40 $lane_inputs
}

# transmit lanes
set outside [at_mean_arrival tx_clk]
set_output_delay {*}$outside -max 560 [get_ports tx_data*]
set_output_delay {*}$outside -min -30 [get_ports tx_data*]

# packet streams
set outside [at_mean_arrival core_clk]
set stream_inputs [get_ports {ing_pkt_valid ing_pkt_data* ing_pkt_sop ing_pkt_eop ing_pkt_bytes* ing_pkt_dest* egr_pkt_ready}]
set stream_outputs [get_ports {ing_pkt_ready egr_pkt_valid egr_pkt_data* egr_pkt_sop egr_pkt_eop egr_pkt_bytes* egr_pkt_source* egr_pkt_error}]
set_input_delay {*}$outside -max 450 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 500 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# scan ports
# the chains shift only in shift mode and the scan ports stand still in
# functional mode, so they need only a bound
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*]
# no hold check on inputs that stand still
set_false_path -hold -from [get_ports scan_in*]
# scan_out follows the last flip-flop of a chain, which no functional path
# reads at the port, so it needs only a bound
set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]
# no hold check on outputs that no functional path reads
set_false_path -hold -to [get_ports scan_out*]

# control port
# the requester holds address, data and direction before it raises ctl_req,
# and the request is synchronized, so these inputs need only a bound
set control_inputs [get_ports {ctl_req ctl_write ctl_addr* ctl_wdata*}]
set_max_delay 1000 -ignore_clock_latency -from $control_inputs
# no hold check on an input that the synchronized request qualifies
set_false_path -hold -from $control_inputs
# ctl_rdata is stable a core cycle before ctl_ack rises, and the requester
# waits for ctl_ack, so both outputs need only a bound
set control_outputs [get_ports {ctl_rdata* ctl_ack}]
set_max_delay 1000 -ignore_clock_latency -to $control_outputs
# no hold check on outputs that a handshake qualifies
set_false_path -hold -to $control_outputs

# resets
# each reset input reaches only reset synchronizers, which take it in any phase
set reset_inputs [get_ports {core_rst_n tx_rst_n rx_rst0_n rx_rst1_n rx_rst2_n rx_rst3_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# no hold check into a reset synchronizer
set_false_path -hold -from $reset_inputs

# receive lanes into the core
# an elastic buffer word is read only after the write pointer that covers it
# has passed the synchronizer, so one core period bounds the words
foreach lane {0 1 2 3} {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  # asynchronous clocks, so no hold check
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  # only the read pointer goes back, and it is bounded with the gray pointers
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}

# transmit lanes out of the core
# a transmit FIFO word is read only after the write pointer that covers it
# has passed the synchronizer, so one transmit period bounds the words
set_max_delay 1242 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# asynchronous clocks, so no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
# only the read pointers come back, and they are bounded with the gray pointers
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# gray pointers
# each pointer bus must reach its first synchronizer stage within 500 ps of
# launch, tighter than the clock bounds above
set_max_delay 500 -ignore_clock_latency \
  -from [get_cells {g_rx_lane[*].u_rx_lane.u_elastic_buffer.u_write_pointer.gray*}] \
  -to [get_cells {g_rx_lane[*].u_rx_lane.u_elastic_buffer.u_write_pointer_sync.stage[0]*}]
# the same bound on the elastic buffers' read pointers
set_max_delay 500 -ignore_clock_latency \
  -from [get_cells {g_rx_lane[*].u_rx_lane.u_elastic_buffer.u_read_pointer.gray*}] \
  -to [get_cells {g_rx_lane[*].u_rx_lane.u_elastic_buffer.u_read_pointer_sync.stage[0]*}]
# the same bound on the transmit FIFOs' write pointers
set_max_delay 500 -ignore_clock_latency \
  -from [get_cells {g_tx_lane[*].u_tx_lane.u_fifo.write_gray*}] \
  -to [get_cells {g_tx_lane[*].u_tx_lane.u_fifo.u_write_gray_sync.stage[0]*}]
# the same bound on the transmit FIFOs' read pointers
set_max_delay 500 -ignore_clock_latency \
  -from [get_cells {g_tx_lane[*].u_tx_lane.u_fifo.read_gray*}] \
  -to [get_cells {g_tx_lane[*].u_tx_lane.u_fifo.u_read_gray_sync.stage[0]*}]
