# Top hold repair in one mode at one corner

set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set stage $::env(HOLD_STAGE)
set design_top tourmaline_bfe
set design_input $::env(HOLD_INPUT)
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. place_checks.tcl]
if {[llength $corners] != 1} {
    error "hold: one corner expected, FLOW_CORNERS gives $corners"
}
set corner [lindex $corners 0]

# Read the lane view of the corner
read_liberty -corner $corner $::env(LANE_VIEWS)/bfe_lane_$corner.lib

# Read the constraints on the built tree
# The wires are estimated first, because the shift constraints measure the
# clock gate's input arrival on the tree as they are read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(HOLD_SDC) $build/logs/${stage}_sdc.log

proc hold_figures {} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    return [list $worst $total $setup]
}
lassign [hold_figures] worst_before total_before setup_before
puts [format "hold: %s at %s, hold %.1f ps (total %.1f ps), setup %.1f ps before repair" \
    $::env(HOLD_MODE) $corner $worst_before $total_before $setup_before]

# Repair hold
set before [llength [get_cells -quiet hold*]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set added [expr {[llength [get_cells -quiet hold*]] - $before}]

# Legalize the repairs
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect
check_supplies

write_db $build/$stage.odb
puts "hold: wrote $build/$stage.odb"

# Write the summary and the worst paths
lassign [hold_figures] worst total setup
set file [open $reports/${stage}_summary.txt w]
puts $file [format "mode %s" $::env(HOLD_MODE)]
puts $file [format "corner %s" $corner]
puts $file [format "hold_wns_before_ps %.1f" $worst_before]
puts $file [format "hold_tns_before_ps %.1f" $total_before]
puts $file [format "hold_wns_ps %.1f" $worst]
puts $file [format "hold_tns_ps %.1f" $total]
puts $file [format "setup_wns_ps %.1f" $setup]
puts $file [format "hold_buffers_added %d" $added]
puts $file [format "cells %d" [llength [get_cells *]]]
close $file
puts [format "hold: %s at %s, hold %.1f ps (total %.1f ps), setup %.1f ps, %d hold buffers added" \
    $::env(HOLD_MODE) $corner $worst $total $setup $added]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/${stage}_hold.txt
