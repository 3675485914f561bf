# Top detailed routing, clean-up

set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set design_top tourmaline_bfe
set design_input $build/5_route_pass.odb
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. place_checks.tcl]
source [file join [file dirname [info script]] .. stage_reports.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
source [file join [file dirname [info script]] route_layers.tcl]

# Read the lane views, one for each corner
foreach corner {SS FF} {
    read_liberty -corner $corner $::env(LANE_VIEWS)/bfe_lane_$corner.lib
}

# Route the nets in the violations again, on new global routes
# Up to ROUTE_CLEANUPS rounds: the signal nets that the report names lose
# their wires, and the global router finds them new guides around the wires
# that stay, with ROUTE_CLEANUP_ADJUSTMENT of the violation's layer held back
# within ROUTE_CLEANUP_MARGIN_UM of each violation, so that the new guides
# leave the crowded gcells. Without that hold-back, T60's two shorts on M6
# over the combiner SRAM of beam 1 came back between the same nets in both
# rounds.
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layers adjustment} $::env(GROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
proc read_violations {report} {
    # The router writes an empty report when it leaves none.
    if {![file exists $report]} {
        error "route: the router wrote no DRC report"
    }
    set file [open $report r]
    set text [read $file]
    close $file
    set count [llength [regexp -all -inline -line {^\s*violation type:} $text]]
    set boxes [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text]
    if {[llength $boxes] != 6 * $count} {
        error "route: [expr {[llength $boxes] / 6}] boxes read for $count violations in $report"
    }
    return [list $count $text $boxes]
}

lassign [read_violations $reports/5_route_pass_drc.rpt] violations text boxes
puts "route: $violations DRC violations from the first pass"

set block [ord::get_db_block]
set margin $::env(ROUTE_CLEANUP_MARGIN_UM)
set cleanups 0
while {$violations && $cleanups < $::env(ROUTE_CLEANUPS)} {
    incr cleanups
    set names {}
    foreach {_ name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni $names} {
            lappend names $name
        }
    }
    hold_back_violations $boxes $margin $::env(ROUTE_CLEANUP_ADJUSTMENT) "route: clean-up $cleanups"
    global_route -start_incremental {*}$::env(GROUTE_ARGS)
    set destroyed 0
    set kept {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "route: no net $name in the database"
        }
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            lappend kept $name
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    global_route -end_incremental {*}$::env(GROUTE_ARGS) -congestion_report_file $reports/5_route_cleanup_${cleanups}_congestion.rpt
    puts "route: clean-up $cleanups: $destroyed nets routed again, [llength $kept] supply nets kept ([join $kept { }])"
    detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1
    lassign [read_violations $reports/5_route_drc.rpt] violations text boxes
    puts "route: $violations DRC violations left after clean-up $cleanups"
}
if {!$cleanups} {
    file copy -force $reports/5_route_pass_drc.rpt $reports/5_route_drc.rpt
}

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

# Violations that the clean-up leaves go to the ECO stages
# The first ECO stage routes the whole top again around its own changes, and
# its rounds take the violations' nets as this stage's clean-up does. Each
# ECO stage stops on a violation that it leaves, and the sign-off command
# judges the final database. In run C13 the first ECO stage's routing took
# the 19 violations that this stage had left (T61) to none in its first round.
if {$violations} {
    puts "route: $violations DRC violations left to the ECO stages, see $reports/5_route_drc.rpt"
}
