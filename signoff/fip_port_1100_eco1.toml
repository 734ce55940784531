# release 1.5 at the 1100 MHz grade: the change of fip_port_eco3, made on
# release 1.4's grade layout in the metal and via masks alone. the design is
# the patched copy that make fip_port_1100_eco1_source writes from the grade's
# copy, with the core clock at 0.909 ns, and its synthesized netlist is the
# reference of the change.
include = "signoff/fip_port_1100.limits.toml"
design = "build/fip_port_1100_eco1/design.json"
patience = 2

[files]
synth = "build/fip_port_1100_eco1/synth/fip_port.v"
def = "build/fip_port_1100_eco1/final.def"
gds = "build/fip_port_1100_eco1/final.gds"

# release 1.4's grade layout as make rebuilds it. the only new sinks of the
# clock tree are four spare flip-flops whose clock pins moved from their tie
# cells to leaves of the core clock.
[frozen]
start = "build/fip_port_1100/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "V5", "M6", "V6", "M7", "V4"]
except = ["spare_sdfh_45", "spare_sdfh_4", "spare_sdfh_57", "spare_sdfh_50"]
reason = "release 1.5 changes only M1 to M4 and V1 to V3, and clocks four spare flip-flops: spare_sdfh_45 holds the transmit reset synchronizer's last stage, spare_sdfh_4 started, spare_sdfh_57 steps_held and spare_sdfh_50 source_written"

[[mode]]
name = "func"
sdc = ["constraints/func_1100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after the first global placement"

[[retimed]]
registers = ["u_tx_reset_core_sync.*", "u_restart.tx_enable"]
reason = "the change on the final layout moves the last stage of the transmit reset's synchronizer to a spare flip-flop and gives the flip-flop that held it tx_enable, so the two swap names; the project's equivalence job proves the final netlist equal to the patched RTL with that mapping, and the equiv check proves it equal to the patched synthesis"

# the grade's power goal of release 1.3, which the change must keep: 52.0 mW
# of stated SRAM power, release 1.1's own 29.9 mW (run s4) scaled by the clock
# to 32.9 mW, and 5 mW for the faster cells. this is the release's own target,
# not the specification's.
[[goal]]
figure = "power_mw"
max = 90.0

# driver and load at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# the tester's budget on the test clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tx_rst_n", "rx_rst*_n"]
stages = 3
reason = "each reset input reaches only the reset synchronizers of the domains that it clears"

[[crossing]]
scheme = "synchroniser"
from = [
  "g_rx_lane[*].u_rx_lane.u_elastic_buffer.u_write_pointer.gray",
  "g_rx_lane[*].u_rx_lane.u_elastic_buffer.u_read_pointer.gray",
  "g_tx_lane[*].u_tx_lane.u_fifo.write_gray",
  "g_tx_lane[*].u_tx_lane.u_fifo.read_gray",
]
reason = "FIFO pointers in Gray code, which change one bit a step"

[[crossing]]
scheme = "qualified"
from = [
  "g_rx_lane[*].u_rx_lane.u_elastic_buffer.g_entry[*].value",
  "g_tx_lane[*].u_tx_lane.u_fifo.g_entry[*].word",
]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["ctl_req"]
reason = "the control port's request, which has no clock"

[[crossing]]
scheme = "qualified"
from = ["ctl_addr", "ctl_write", "ctl_wdata"]
reason = "the requester holds address, direction and data from before ctl_req rises until ctl_ack rises, and the port reads them only behind the synchronized request"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = [
  "ctl_wdata[16]", "ctl_wdata[17]", "ctl_wdata[18]", "ctl_wdata[19]",
  "ctl_wdata[20]", "ctl_wdata[21]", "ctl_wdata[22]", "ctl_wdata[23]",
  "ctl_wdata[24]", "ctl_wdata[25]", "ctl_wdata[26]", "ctl_wdata[27]",
  "ctl_wdata[28]", "ctl_wdata[29]", "ctl_wdata[30]", "ctl_wdata[31]",
]
reason = "no register is wider than 16 bits, and a write to a counter clears it whatever the data"

# faults of the project's own hazards, planted in a copy. the crossing fault
# of release 1.1 needs a new layout, so it stays with release 1.1's
# configuration, and the bench faults run on the patched copy at its clock.
[[fault]]
name = "binary_pointer"
patch = "tests/cases/binary_pointer.patch"
build = "make fip_port_1100_eco1_source"
fails = "bench"

[[fault]]
name = "reorder_back_to_back"
patch = "tests/cases/reorder_back_to_back.patch"
build = "make fip_port_1100_eco1_source"
fails = "bench"
