# Chip wrapper clocks

# Times in ps
# The wrapper's registers sit on ideal clocks beside the block, so their
# slacks show only that the block's arcs time. rx_data0 reads a few ps short
# of hold at FF, because the SerDes holds its word for 500 ps and a register
# only for its clock-to-output delay.
create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name rx_clk0 -period 5120 [get_ports rx_clk0]
set_clock_groups -asynchronous -group core_clk -group rx_clk0
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks rx_clk0]
set_clock_uncertainty -hold 8 [all_clocks]
