# Lane hold repair in scan shift

set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set design_top bfe_lane
set design_input $build/5_cts.odb
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. place_checks.tcl]
source [file join [file dirname [info script]] .. stage_reports.tcl]

# Read the shift constraints on the built tree
# In shift, scan_clk clocks both trees and the D pins keep their hold checks,
# so crossings between the trees and inputs with no minimum delay
# (rx_data* above all) need hold repair that the functional mode never asks.
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILE) $build/logs/5_shift_hold_sdc.log

# Release scan_en for the repair
# OpenSTA passes no edge through a clock gate whose SE is held high, which
# left every gated register untimed here, and sign-off found a scan input
# 52 ps short of hold at FF behind one. With scan_en free the gates pass the
# clock, and the scan and functional inputs are both timed, as in shift.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
puts [format "shift: hold %.1f ps at FF, %.1f ps at SS before repair" [slack_ps FF min] [slack_ps SS min]]

# Repair hold at both corners
# Let hold repair use the HB delay cells, which the kit's barred set holds
# back with the other xp67 cells: the rx_data inputs then took 171 delay
# cells (17.5 um2) instead of 514 buffers (37.5 um2) in a trial on L8.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_dont_use $delay_cells

# Legalize the repairs
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect
check_supplies

write_db $build/5_shift_hold.odb
puts "shift: wrote $build/5_shift_hold.odb"

report_stage 5_shift_hold $reports
