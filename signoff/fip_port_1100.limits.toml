# Frombork-FIP port, flat, ASAP7, 1.1 GHz grade: the specification's limits
# with core_clk at 1100 MHz; everything else as at 1.0 GHz.
kind = "block"
kit = "asap7"

# ceiling: twice the planned 52,000 cells
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power for the static IR analysis
[power.macro_mw]
fakeram7_256x256 = 8.0
fakeram7_256x32 = 2.0

# functional clocks; 1.242 ns is 804.92 MHz plus margin for +100 ppm
[[timing.clock]]
name = "core_clk"
modes = ["func"]
# 1100 MHz, rounded down to the picosecond
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.242
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 1.242
uncertainty_ns = [0.010, 0.035]

# scan shift: all six clock ports on the test clock
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# receive lanes, after rx_clk<n>
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.040, 0.520]

[[timing.port]]
name = "rx_valid*"
modes = ["func"]
input_ns = [0.040, 0.520]

# transmit lanes, to tx_clk: 560 ps output delay, 30 ps hold
[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [-0.030, 0.560]

# packet streams on core_clk
[[timing.port]]
name = "ing_pkt_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "egr_pkt_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]

# throughput: one payload cell per 4.5 core cycles each way
[[goal]]
figure = "bench_ingress_cycles_per_cell"
max = 4.5

[[goal]]
figure = "bench_egress_cycles_per_cell"
max = 4.5

# in-sequence cell, lanes aligned, output free: last word at the lane pins to first beat out
[[goal]]
figure = "bench_max_cell_latency_cycles"
max = 18

# outline at RTL freeze: 53% utilization of the core by the scan netlist's
# cells, taps and SRAMs (30,754 um2) at global placement, core 2:1
# (340.7 x 170.3 um) and a 2.16 um margin on each side
[[goal]]
figure = "die_area_um2"
max = 60253
