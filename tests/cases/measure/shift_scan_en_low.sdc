# Bad input for shift power: scan_en low, so every flop takes its D input
set_case_analysis 0 [get_ports scan_en]
