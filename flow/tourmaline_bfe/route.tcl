# Top detailed routing, first pass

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
# The router stops after its iteration ROUTE_END_ITER, counted from 0. In
# T55 iterations 0 to 10 took 83 minutes, from 12,276 violations to 81, and
# each later one 14 to 19 minutes for a few: 66 after iteration 13, 34 of
# them shorts on M6. What is left goes to the clean-up stage
# (route_clean.tcl), so that a change there does not cost this pass again.
puts "route: detailed routing on M2 to M7"
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/5_route_pass_drc.rpt -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1
if {![file exists $reports/5_route_pass_drc.rpt]} {
    error "route: the router wrote no DRC report"
}
set file [open $reports/5_route_pass_drc.rpt r]
set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
close $file
puts "route: $violations DRC violations left after $::env(ROUTE_END_ITER) iterations"
set file [open $reports/5_route_pass_summary.txt w]
puts $file "drc_violations $violations"
close $file
write_db $build/5_route_pass.odb
puts "route: wrote $build/5_route_pass.odb"
