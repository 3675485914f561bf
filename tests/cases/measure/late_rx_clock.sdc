# Late rx_clk source

# add 400 ps ahead of the lane's rx_clk pin, which takes the insertion over its limit
set_clock_latency -source 400 [get_clocks rx_clk]
