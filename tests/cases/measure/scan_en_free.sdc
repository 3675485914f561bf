# Bad input for the scan inputs' proof: scan_en left free in func
unset_case_analysis [get_ports scan_en]
