# Functional ECO: routing of the changed nets

set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set design_top tourmaline_bfe
set stage eco_route
set resume_db $build/${stage}_resume.odb
set resume_state $build/${stage}_resume.tcl
set resuming [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME)}]
set design_input [expr {$resuming ? $resume_db : $::env(ECO_INPUT)}]
set flow flow
source $flow/common.tcl
source $flow/place_checks.tcl
source $flow/stage_reports.tcl
source $flow/tourmaline_bfe/clock_figures.tcl
set block [ord::get_db_block]

foreach corner $corners {
    read_liberty -corner $corner $::env(LANE_VIEWS)/bfe_lane_$corner.lib
}

# Resume from this stage's own database when a clean-up round asks for a new
# session (the router keeps its own copy of the database within a session)
set round 1
set_routing_layers -signal M2-M7 -clock M4-M7
if {$resuming} {
    source $resume_state
} else {
    # Route globally the nets of the patch's cells and the nets that lost pins
    # The incremental router follows only the edits of its own session, so
    # each of the patch's cells stands at the core's corner when it starts,
    # and goes back to its place before it ends. A move within a routing cell
    # is not enough: moved one row (E3), 716 of the 1,050 nets were routed.
    foreach {layers adjustment} $::env(GROUTE_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    set file [open $::env(ECO_TOUCHED) r]
    set touched [split [string trim [read $file]] \n]
    close $file
    set new_cells {}
    foreach inst [$block getInsts] {
        if {[odb::dbBoolProperty_find $inst eco_new] ne "NULL"} {
            lappend new_cells $inst [$inst getLocation] [$inst getOrient]
        }
    }
    set core [$block getCoreArea]
    foreach {inst location orient} $new_cells {
        $inst setLocation [$core xMin] [$core yMin]
    }
    global_route -start_incremental
    foreach {inst location orient} $new_cells {
        $inst setLocation {*}$location
        $inst setOrient $orient
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched [$net getName]
            }
        }
    }
    set touched [lsort -unique $touched]
    set clocks 0
    foreach name $touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} {
            incr clocks
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco_route: [expr {[llength $new_cells] / 3}] cells of the patch, [llength $touched] nets to route again, $clocks of them clock leaves"
    global_route -end_incremental -verbose -congestion_report_file $reports/eco_route_congestion.rpt
    global_connect
    check_placement -verbose
}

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

# Route in detail along the guides in the database
# The router's own rounds stalled at 26 violations after the seventh in the
# first trial, so it stops after ECO_ROUTE_ITERATIONS. The signal nets named
# by the violations left then lose their wires and are routed again on their
# guides in a new session, up to ECO_ROUTE_ROUNDS times.
detailed_route -output_drc $reports/eco_route_drc_$round.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
if {![file exists $reports/eco_route_drc_$round.rpt]} {
    error "eco_route: the router wrote no DRC report"
}
set file [open $reports/eco_route_drc_$round.rpt r]
set text [read $file]
close $file
set violations [llength [regexp -all -inline -line {^\s*violation type:} $text]]
puts "eco_route: round $round left $violations DRC violations"
if {$violations && $round < $::env(ECO_ROUTE_ROUNDS)} {
    set destroyed 0
    foreach {_ name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    if {$destroyed} {
        puts "eco_route: $destroyed nets named by the violations routed again in a new session"
        write_db $resume_db
        set file [open $resume_state w]
        puts $file [list set round [expr {$round + 1}]]
        close $file
        exit 3
    }
}
file copy -force $reports/eco_route_drc_$round.rpt $reports/eco_route_drc.rpt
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
