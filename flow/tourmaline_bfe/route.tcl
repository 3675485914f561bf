# Top detailed routing

set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set design_top tourmaline_bfe
set design_input $build/5_hold_func_FF.odb
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. place_checks.tcl]
source [file join [file dirname [info script]] .. stage_reports.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]

# Read the lane views, one for each corner
foreach corner {SS FF} {
    read_liberty -corner $corner $::env(LANE_VIEWS)/bfe_lane_$corner.lib
}

# Route along the global guides kept in the database
puts "route: detailed routing on M2 to M7"
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc $reports/5_route_drc.rpt -verbose 1

# Count the remaining violations
# The router writes an empty report when it leaves none.
if {![file exists $reports/5_route_drc.rpt]} {
    error "route: the router wrote no DRC report"
}
set file [open $reports/5_route_drc.rpt r]
set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
close $file
puts "route: $violations DRC violations left"

set antenna_nets [check_antennas -report_file $reports/5_route_antenna.txt]
puts "route: $antenna_nets nets over the antenna ratio"

write_db $build/5_route.odb
puts "route: wrote $build/5_route.odb"

# Extract the routed wires
# The kit's extraction rules give one process corner, shared by SS and FF.
# The technology LEF has no via resistance, so each cut gets the kit's
# setRC.tcl value in ohms (V9, which it leaves out, takes the V8 value).
puts "route: extraction"
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/5_route.spef
read_spef -corner SS $build/5_route.spef
read_spef -corner FF $build/5_route.spef

# Time the routed top
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $build/logs/5_route_sdc.log
report_stage 5_route $reports {rx_clk*}
report_hierarchy_clocks 5_route $reports $::env(LANE_VIEWS)
set file [open $reports/5_route_summary.txt a]
puts $file "drc_violations $violations"
puts $file "antenna_nets $antenna_nets"
close $file

if {$violations} {
    error "route: $violations DRC violations, see $reports/5_route_drc.rpt"
}
