# Functional ECO: routing of the changed nets

set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set design_top tourmaline_bfe
set design_input $::env(ECO_INPUT)
set flow [file join [file dirname [info script]] .. flow]
source $flow/common.tcl
source $flow/place_checks.tcl
source $flow/stage_reports.tcl
source $flow/tourmaline_bfe/clock_figures.tcl
set block [ord::get_db_block]

foreach corner $corners {
    read_liberty -corner $corner $::env(LANE_VIEWS)/bfe_lane_$corner.lib
}

# Read the nets that the patch changed
set file [open $::env(ECO_TOUCHED) r]
set touched [split [string trim [read $file]] \n]
close $file
puts "eco_route: [llength $touched] nets to route again"

# Route the changed nets globally
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layers adjustment} $::env(GROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
set clocks 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: no net $name"
    }
    if {[$net getSigType] eq "CLOCK"} {
        incr clocks
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_route: $clocks of them clock leaves"
global_route -end_incremental -congestion_report_file $reports/eco_route_congestion.rpt
global_connect
check_supplies

# Relax the clock rules below M4
# As in release 1.1's timing ECO: the router brings ripped-up clock nets back
# to their pins beside the rails, where the double spacing cannot be kept.
foreach rule [$block getNonDefaultRules] {
    foreach layer [[ord::get_db_tech] getLayers] {
        set level [$layer getRoutingLevel]
        set layer_rule [$rule getLayerRule $layer]
        if {$level >= 1 && $level < 4 && $layer_rule ne "NULL"} {
            $layer_rule setSpacing [$layer getSpacing]
        }
    }
}

# Route in detail
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
if {![file exists $reports/eco_route_drc.rpt]} {
    error "eco_route: the router wrote no DRC report"
}
set file [open $reports/eco_route_drc.rpt r]
set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
close $file
puts "eco_route: $violations DRC violations left"
set antenna_nets [check_antennas -report_file $reports/eco_route_antenna.txt]
puts "eco_route: $antenna_nets nets over the antenna ratio"
write_db $::env(ECO_OUTPUT)

# Extract and time the routed patch
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $build/logs/eco_route_sdc.log
report_stage eco_route $reports {rx_clk*}
report_hierarchy_clocks eco_route $reports $::env(LANE_VIEWS)
set file [open $reports/eco_route_summary.txt a]
puts $file "drc_violations $violations"
puts $file "antenna_nets $antenna_nets"
close $file
if {$violations} {
    error "eco_route: $violations DRC violations, see $reports/eco_route_drc.rpt"
}
