# Tight clock-path slew limit

# limit the clock-path slew to 10 ps, which every tree exceeds
set_max_transition 10 -clock_path [all_clocks]
