# Top repair on the global routes in one mode at one corner: hold, or slew
# and setup (HOLD_REPAIR)

set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set stage $::env(HOLD_STAGE)
set design_top tourmaline_bfe
set design_input $::env(HOLD_INPUT)
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. place_checks.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
if {[llength $corners] != 1} {
    error "hold: one corner expected, FLOW_CORNERS gives $corners"
}
set corner [lindex $corners 0]

# Read the lane view of the corner
read_liberty -corner $corner $::env(LANE_VIEWS)/bfe_lane_$corner.lib

# Read the constraints on the routed tree
# The input is routed globally, and its guides give the wires. They are read
# first, because the shift constraints measure the clock gate's input arrival
# on the tree as they are read. The clock trees moved by up to 90 ps from
# their placement estimate to global routes, so hold is repaired here.
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layers adjustment} $::env(GROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $::env(HOLD_SDC) $build/logs/${stage}_sdc.log

# Give axi_clk its source latency in shift
# test_mode holds the clock gate's enable high, and OpenSTA then disables the
# gate's clock arc by constant, so the shift SDC's axi_clk starts at zero
# latency, 300 ps before the other registers, and hold repair would chase
# paths that do not exist. In this session of one corner the gate's input
# arrival plus its own delay is given as the clock's source latency. The
# sign-off command refuses that line in an SDC, so it stays in the flow.
if {$::env(HOLD_MODE) eq "shift"} {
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
    puts [format "hold: axi_clk source latency %.1f ps in shift" [expr {$gate_arrival + $gate_delay}]]
}

proc hold_figures {} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    return [list $worst $total $setup]
}
lassign [hold_figures] worst_before total_before setup_before
puts [format "hold: %s at %s, hold %.1f ps (total %.1f ps), setup %.1f ps before repair" \
    $::env(HOLD_MODE) $corner $worst_before $total_before $setup_before]

# Repair hold, or slew and setup
# Each change is routed again incrementally, so the guides stay whole. The
# setup repair comes last of the global-route stage's edits: in T11 that stage
# repaired setup to +5.2 ps and then ended at -257.3 ps after its clock leaf
# edits, since the resizer cannot run again in the session that edited the
# database behind it (EST-0104).
set before [llength [get_cells -quiet hold*]]
freeze_clock_cells
proc repair {} {
    switch $::env(HOLD_REPAIR) {
        hold { repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) }
        setup {
            repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
            unset_case_analysis [get_ports scan_en]
            repair_timing -setup -setup_margin $::env(HOLD_MARGIN_PS) -repair_tns 100
            set_case_analysis 0 [get_ports scan_en]
        }
        default { error "hold: unknown repair $::env(HOLD_REPAIR)" }
    }
}

# Repair in rounds
# Each round repairs, legalizes and routes its changes incrementally. The
# incremental route can move long nets that no repair touched onto the lower
# layers (a 94 um net from M6 to M2 in a trial on T27's global routes, after
# which the setup repair's +10.4 ps read -25.5 ps), so a setup repair that
# ends short of zero on the new routes runs again, up to HOLD_ROUNDS rounds.
set rounds [expr {$::env(HOLD_REPAIR) eq "setup" ? $::env(HOLD_ROUNDS) : 1}]
for {set round 1} {$round <= $rounds} {incr round} {
    # Repair once more after a router fault
    # In two trials of the band's register tree the incremental router stopped
    # the setup repair with GRT-0228 (an edge's usage of 65534 at the die's
    # north-west corner, an underflow). The stage then routes every net again,
    # so that the router starts from a clean state, and repairs once more.
    global_route -start_incremental {*}$::env(GROUTE_ARGS)
    if {[catch repair message]} {
        puts "hold: repair stopped ($message), routing every net again and repairing once more"
        global_route {*}$::env(GROUTE_ARGS) -congestion_report_file $reports/${stage}_congestion.rpt
        estimate_parasitics -global_routing
        global_route -start_incremental {*}$::env(GROUTE_ARGS)
        repair
    }
    set added [expr {[llength [get_cells -quiet hold*]] - $before}]

    # Legalize the repairs
    place_around_clocks
    check_placement -verbose

    # Route the changes, or every net after a router fault
    # In a trial of the band's register tree the incremental route stopped with
    # GRT-0228 (an edge's usage read 65535, an underflow) after the setup repair.
    # A full route then stands in, and the log says so.
    if {[catch {global_route -end_incremental {*}$::env(GROUTE_ARGS) -congestion_report_file $reports/${stage}_congestion.rpt} message]} {
        puts "hold: incremental global route failed ($message), routing every net again"
        global_route {*}$::env(GROUTE_ARGS) -congestion_report_file $reports/${stage}_congestion.rpt
    }

    # Route every net again, on request
    # A full route would clear the incremental route's detours (see the
    # global-route stage), but in T12 it also slowed the edited clock trees, so
    # the flow leaves it off.
    if {$::env(HOLD_FULL_ROUTE)} {
        global_route {*}$::env(GROUTE_ARGS) -congestion_report_file $reports/${stage}_congestion.rpt
    }
    estimate_parasitics -global_routing
    set round_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "hold: round %d, setup %.1f ps on the new routes" $round $round_setup]
    if {$round_setup >= 0} break
}
estimate_parasitics -global_routing
global_connect
check_supplies

write_db $build/$stage.odb
puts "hold: wrote $build/$stage.odb"

# Write the summary and the worst paths
lassign [hold_figures] worst total setup
set file [open $reports/${stage}_summary.txt w]
puts $file [format "mode %s" $::env(HOLD_MODE)]
puts $file [format "repair %s" $::env(HOLD_REPAIR)]
puts $file [format "corner %s" $corner]
puts $file [format "hold_wns_before_ps %.1f" $worst_before]
puts $file [format "hold_tns_before_ps %.1f" $total_before]
puts $file [format "hold_wns_ps %.1f" $worst]
puts $file [format "hold_tns_ps %.1f" $total]
puts $file [format "setup_wns_ps %.1f" $setup]
puts $file [format "hold_buffers_added %d" $added]
puts $file [format "cells %d" [llength [get_cells *]]]
close $file
puts [format "hold: %s at %s after the %s repair, hold %.1f ps (total %.1f ps), setup %.1f ps, %d hold buffers added" \
    $::env(HOLD_MODE) $corner $::env(HOLD_REPAIR) $worst $total $setup $added]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/${stage}_hold.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/${stage}_setup.txt
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_drv.txt
