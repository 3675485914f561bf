# Top timing ECO on the routed database, one corner a session

set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set design_top tourmaline_bfe
set stage $::env(ECO_STAGE)

# A stage resumes from its own database when a routing round asks for a
# new session (eco_route in eco_edits.tcl, eco_run.sh); the state that the
# summary needs comes with it.
set resume_db $build/${stage}_resume.odb
set resume_state $build/${stage}_resume.tcl
set resuming [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME)}]
set design_input [expr {$resuming ? $resume_db : $::env(ECO_INPUT)}]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. place_checks.tcl]
source [file join [file dirname [info script]] .. stage_reports.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
source [file join [file dirname [info script]] eco_edits.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
if {[llength $corners] != 1} {
    error "eco: one corner expected, FLOW_CORNERS gives $corners"
}
set corner [lindex $corners 0]
set block [ord::get_db_block]

# Read the lane view of the corner
read_liberty -corner $corner $::env(LANE_VIEWS)/bfe_lane_$corner.lib

# Time the routed top with its extracted parasitics
read_spef -corner $corner $::env(ECO_SPEF)
set ::clock_tree_built 1
read_constraints $::env(ECO_SDC) $build/logs/${stage}_sdc.log

# Give axi_clk its source latency in shift
# test_mode holds the clock gate's enable high, and OpenSTA then disables the
# gate's clock arc, so the shift SDC's axi_clk would start 300 ps early. The
# gate's input arrival plus its own delay at this corner stands in for it, as
# in the hold stage before routing.
if {$::env(ECO_MODE) eq "shift"} {
    set gate_in [get_pins -hierarchical *u_axi_gate*/CLK]
    set gate_out [get_pins -hierarchical *u_axi_gate*/GCLK]
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [$gate_in vertices] 0] rise]
    set gate_arrival [sta::time_sta_ui [dict get $arrivals scan_clk $corner]]
    set gate_delay 0.0
    foreach edge [get_timing_edges -from $gate_in -to $gate_out] {
        set gate_delay [expr {max($gate_delay, [get_property $edge delay_max_rise])}]
    }
    set_clock_latency -source [expr {$gate_arrival + $gate_delay}] [get_clocks axi_clk]
    puts [format "eco: axi_clk source latency %.1f ps in shift" [expr {$gate_arrival + $gate_delay}]]
}

# Estimate the wires of changed nets from the placement
# The SPEF covers the routed nets only. Without an estimate source a net
# that repair makes or changes has no wires at all (EST-0027), and the T7
# ECO read +6.3 ps of setup that came out -32.6 ps once routed. The
# estimate sets the source, and the SPEF read again restores every routed
# net; the nets that change from here get placement estimates.
estimate_parasitics -placement
read_spef -corner $corner $::env(ECO_SPEF)

proc eco_figures {corner} {
    return [list [slack_ps $corner max] [tns_ps $corner max] [slack_ps $corner min] [tns_ps $corner min] \
        [sta::max_slew_violation_count]]
}

proc print_figures {label corner figures} {
    lassign $figures setup setup_total hold hold_total slews
    puts [format "eco: %s at %s, setup %.1f ps (total %.1f), hold %.1f ps (total %.1f), %d slew violations" \
        $label $corner $setup $setup_total $hold $hold_total $slews]
}

proc eco_resume {reason} {
    write_db $::resume_db
    set file [open $::resume_state w]
    foreach name {before repairs cells_before rerouted slews_left holds_left route_round cleanups whole
            cleanup_nets cleanup_boxes} {
        puts $file [list set ::$name [set ::$name]]
    }
    close $file
    puts "eco: $reason, routing again in a new session from $::resume_db"
    exit 3
}

set violations 0
if {$resuming} {
    source $resume_state
    puts "eco: resumed from $resume_db at routing round $route_round, repairs $repairs"
    set_routing_layers -signal M2-M7 -clock M4-M7
    if {[llength $cleanup_nets]} {
        eco_cleanup_guides $reports $stage
    }
    print_figures "$::env(ECO_MODE) before repair" $corner $before
} else {
    set before [eco_figures $corner]
    print_figures "$::env(ECO_MODE) before repair" $corner $before
    lassign $before setup_before _ hold_before _ slews_before

    # Decide what needs repair
    # Setup is repaired to its margin once the slack falls below the trigger:
    # the first stage repairs below the margin itself, the touch-up stages at the
    # end only where the extraction shows a miss, so that they change few nets.
    set setup_margin $::env(ECO_SETUP_MARGIN_PS)
    set setup_trigger $::env(ECO_SETUP_TRIGGER_PS)
    set hold_margin $::env(ECO_HOLD_MARGIN_PS)
    set repairs {}
    foreach repair $::env(ECO_REPAIRS) {
        switch $repair {
            design { set needed [expr {$slews_before > 0}] }
            setup { set needed [expr {$setup_before < $setup_trigger}] }
            hold { set needed [expr {$hold_before < $hold_margin}] }
            default { error "eco: unknown repair $repair" }
        }
        if {$needed} {
            lappend repairs $repair
        }
    }

    # Record each cell's master, place and status, and each net's pins
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
    }
    proc net_pins {net} {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        return [lsort $pins]
    }
    # Count the nets whose guides reach 40 um past their pins' box
    proc count_detours {nets} {
        set detours 0
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        dict for {name net} $nets {
            set guides [$net getGuides]
            if {![llength $guides]} continue
            set x0 Inf
            set y0 Inf
            set x1 -Inf
            set y1 -Inf
            foreach guide $guides {
                set box [$guide getBox]
                set x0 [expr {min($x0, [$box xMin])}]
                set y0 [expr {min($y0, [$box yMin])}]
                set x1 [expr {max($x1, [$box xMax])}]
                set y1 [expr {max($y1, [$box yMax])}]
            }
            set pins [$net getTermBBox]
            if {(($x1 - $x0) + ($y1 - $y0) - [$pins dx] - [$pins dy]) / double($dbu) > 40.0} {
                incr detours
            }
        }
        return $detours
    }

    set connections {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set connections [$net getName] [net_pins $net]
        }
    }
    set cells_before [llength [$block getInsts]]

    set rerouted 0
    set slews_left 0
    set holds_left 0
    set route_round 1
    set cleanups 0
    set cleanup_nets {}
    set cleanup_boxes {}
    set whole 0
    if {[llength $repairs]} {
        puts "eco: repairing $repairs at $corner"
        set_routing_layers -signal M2-M7 -clock M4-M7
        foreach {layers adjustment} $::env(GROUTE_ADJUSTMENTS) {
            set_global_routing_layer_adjustment $layers $adjustment
        }
        global_route -start_incremental {*}$::env(GROUTE_ARGS)

        # Repair slew and capacitance, then setup or hold
        # The slew limit is the Liberty's default of 320 ps at every corner.
        # repair_design works to a margin, since the estimates of the nets it
        # makes read about 15% less capacitance than their extraction did (T7).
        foreach repair $repairs {
            switch $repair {
                design {
                    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
                    set slews_left [eco_repair_slews $reports $stage $::env(ECO_SPLIT_UM) $::env(ECO_SLEW_BUFFER) \
                        $::env(ECO_PARTITION_PINS) $::env(ECO_PARTITION_SLEW_PS)]
                }
                setup {
                    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
                    if {[slack_ps $corner max] < 0} {
                        set splits [eco_split_setup_wires $corner $::env(ECO_SETUP_SPLIT_UM) \
                            $::env(ECO_SETUP_BUFFER) 20]
                        puts "eco: $splits long wires on setup paths below zero buffered halfway"
                    }
                }
                hold {
                    repair_timing -hold -hold_margin $hold_margin
                    set holds_left [eco_repair_holds $reports $stage 0 $::env(ECO_HOLD_BUFFER)]
                }
            }
            print_figures "after $repair" $corner [eco_figures $corner]
        }

        # Legalize new and resized cells only
        # Unchanged cells are locked while the placer runs, so that their wires
        # stay valid, and get their own status back afterwards.
        set locked {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $places $name]} continue
            lassign [dict get $places $name] master location status
            if {$master eq [$inst getMaster] && $location eq [$inst getLocation] && $status ni {LOCKED FIRM COVER}} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst $status
            }
        }
        # New and resized cells keep a site free on each side, so that they
        # leave their neighbours' pins an access point (DRT-1231 stopped the
        # router next to new cells in the T8 trial, and a retry in the same
        # session left 135 violations that no round removed).
        set changed {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $places $name]} {
                lassign [dict get $places $name] master location
                if {$master eq [$inst getMaster] && $location eq [$inst getLocation]} continue
            }
            lappend changed $name
        }
        if {[llength $changed]} {
            set_placement_padding -instances [get_cells $changed] -left 1 -right 1
        }
        puts "eco: [llength $changed] new or resized cells legalized with a site free on each side"
        detailed_placement
        foreach {inst status} $locked {
            $inst setPlacementStatus $status
        }
        check_placement -verbose

        # Destroy the wires of every net whose pins changed or moved
        set touched {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $places $name]} {
                lassign [dict get $places $name] master location
                if {$master eq [$inst getMaster] && $location eq [$inst getLocation]} continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] $net
                }
            }
        }
        foreach net [$block getNets] {
            set name [$net getName]
            if {[$net getSigType] in {POWER GROUND} || [dict exists $touched $name]} continue
            if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
                dict set touched $name $net
            }
        }
        dict for {name net} $touched {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        set rerouted [dict size $touched]
        puts "eco: $rerouted nets to route again"
        global_route -end_incremental {*}$::env(GROUTE_ARGS) -congestion_report_file $reports/${stage}_congestion.rpt
        set detours [count_detours $touched]
        puts "eco: $detours of $rerouted nets routed globally with a detour of over 40 um"

        # Route every net again globally after many detours
        # The incremental route detoured changed nets with pins in the rows above
        # lanes 0 to 3 down the channels and along the strip below the lanes (102
        # of 520 in T8, 60 of 367 in T11's first stage), while a full route of
        # T11's routed top detoured 5 of its 22,073 nets. The router then takes
        # only the nets without wires, on their new guides. A full route moves the
        # guides of every changed net, though: after one detour in 743 nets, T18's
        # first stage met +7.5 ps on its estimates and read -111.4 ps extracted
        # with the full route, -22.1 ps without it. Hence the full route only
        # above a share of detours.
        if {$detours * 100.0 > $::env(ECO_DETOUR_PERCENT) * $rerouted} {
            global_route {*}$::env(GROUTE_ARGS) -congestion_report_file $reports/${stage}_congestion.rpt
            set detours [count_detours $touched]
            puts "eco: $detours of $rerouted nets with a detour of over 40 um after a full global route"
        } elseif {$detours} {
            puts "eco: at most $::env(ECO_DETOUR_PERCENT)% of the nets detour, no full global route"
        }
        global_connect
        check_supplies

        # A trial stops here, to be judged at global routing
        if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)} {
            write_db $build/${stage}_trial.odb
            puts "eco: trial written to $build/${stage}_trial.odb"
            exit
        }

        # Relax the clock rules below M4
        # Every routed wire already keeps the double spacing, so the default on M1
        # to M3 loses nothing there. The router rips up clock nets near new cells
        # and must bring them back to their pins beside the rails: with double
        # spacing there, T10's first stage left clock nets too close to VDD and
        # VSS on M1 and M2 after each round.
        foreach rule [$block getNonDefaultRules] {
            foreach layer [[ord::get_db_tech] getLayers] {
                set level [$layer getRoutingLevel]
                set layer_rule [$rule getLayerRule $layer]
                if {$level >= 1 && $level < 4 && $layer_rule ne "NULL"} {
                    $layer_rule setSpacing [$layer getSpacing]
                }
            }
        }
    }
}

if {[llength $repairs]} {
    # Route the changed nets
    eco_route $reports $stage
    if {![file exists $reports/${stage}_drc.rpt]} {
        error "eco: the router wrote no DRC report"
    }
    set file [open $reports/${stage}_drc.rpt r]
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
    close $file
    puts "eco: $violations DRC violations left"
    if {$violations} {
        error "eco: $violations DRC violations, see $reports/${stage}_drc.rpt"
    }
    set antenna_nets [check_antennas -report_file $reports/${stage}_antenna.txt]
    puts "eco: $antenna_nets nets over the antenna ratio"
} else {
    puts "eco: nothing to repair at $corner"
    set antenna_nets 0
}

write_db $build/$stage.odb
puts "eco: wrote $build/$stage.odb"

# Extract the routed wires again
# Same cut resistances as the route stage. With no change the input SPEF
# stands.
if {[llength $repairs]} {
    foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $cut] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $build/$stage.spef
    read_spef -corner $corner $build/$stage.spef
} else {
    file copy -force $::env(ECO_SPEF) $build/$stage.spef
}
puts "eco: wrote $build/$stage.spef"

# Write the summary and the worst paths
set after [eco_figures $corner]
print_figures "$::env(ECO_MODE) after repair" $corner $after
set file [open $reports/${stage}_summary.txt w]
puts $file "mode $::env(ECO_MODE)"
puts $file "corner $corner"
puts $file "repairs [llength $repairs] $repairs"
foreach label {before after} {
    lassign [set $label] setup setup_total hold hold_total slews
    puts $file [format "setup_wns_%s_ps %.1f" $label $setup]
    puts $file [format "setup_tns_%s_ps %.1f" $label $setup_total]
    puts $file [format "hold_wns_%s_ps %.1f" $label $hold]
    puts $file [format "hold_tns_%s_ps %.1f" $label $hold_total]
    puts $file [format "slew_violations_%s %d" $label $slews]
}
puts $file [format "cells_added %d" [expr {[llength [$block getInsts]] - $cells_before}]]
puts $file [format "nets_rerouted %d" $rerouted]
puts $file [format "drc_violations %d" $violations]
puts $file [format "antenna_nets %d" $antenna_nets]
puts $file [format "slew_pins_left_by_targeted_repair %d" $slews_left]
puts $file [format "hold_endpoints_left_by_delay_buffers %d" $holds_left]
close $file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/${stage}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_drv.txt
