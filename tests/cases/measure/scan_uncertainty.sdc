# Scan clock uncertainty beyond its period

# take 100 ns of setup uncertainty on a 10 ns clock, so every shift path fails
set_clock_uncertainty -setup 100000 [get_clocks scan_clk]
