# the design description names the checkout's RTL and the testbench with
# the patches of eco/, in the copy that make bench_source writes
include = "signoff/fip_port.limits.toml"
design = "build/fip_port/design.json"
patience = 2

[files]
synth = "build/fip_port/synth/fip_port.v"
def = "build/fip_port/final.def"
gds = "build/fip_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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

# power recovery of release 1.1: the 52 mW of stated SRAM power plus at most
# 33.4 mW for the rest, 30% below release 1.0's 47.8 mW (99.8 mW in all, run
# s3), with the workload's activity at TT in the functional mode. this is the
# release's own target, not the specification's.
[[goal]]
figure = "power_mw"
max = 85.4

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

# faults of the project's own hazards, planted in a copy
[[fault]]
name = "single_stage_sync"
patch = "tests/cases/single_stage_sync.patch"
build = "make finish"
fails = "crossings"

[[fault]]
name = "binary_pointer"
patch = "tests/cases/binary_pointer.patch"
build = "make bench_source"
fails = "bench"

[[fault]]
name = "reorder_back_to_back"
patch = "tests/cases/reorder_back_to_back.patch"
build = "make bench_source"
fails = "bench"
