source constraints/func.sdc

# a false path that takes every path into the transmit lane clock
set_false_path -to [get_clocks tx_clk]
