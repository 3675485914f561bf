# Lane timing ECO on the routed database

set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set design_top bfe_lane
set design_input $::env(ECO_INPUT)
set stage $::env(ECO_STAGE)
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. place_checks.tcl]
source [file join [file dirname [info script]] .. stage_reports.tcl]
set block [ord::get_db_block]

# Time the routed lane with its extracted parasitics
# Case analysis on the ports in ECO_RELEASE is lifted. In shift, scan_en held
# high stops every clock gate's edge in OpenSTA, which would leave the gated
# registers untimed.
read_spef -corner SS $::env(ECO_SPEF)
read_spef -corner FF $::env(ECO_SPEF)
set ::clock_tree_built 1
read_constraints $::env(ECO_SDC) $build/logs/${stage}_sdc.log
foreach port $::env(ECO_RELEASE) {
    unset_case_analysis [get_ports $port]
}
report_stage ${stage}_before $reports
set margin $::env(ECO_HOLD_MARGIN_PS)
set misses [expr {[slack_ps SS max] < 0 || [slack_ps FF min] < $margin || [slack_ps SS min] < $margin}]

# Record each cell's place, to find what the repair moves
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

# Repair what the extracted parasitics show
# New and changed cells get their wires destroyed and routed again, and every
# other wire stays as it was.
if {$misses} {
    puts [format "eco: setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS, repairing" \
        [slack_ps SS max] [slack_ps FF min] [slack_ps SS min]]
    global_route -start_incremental
    repair_timing -setup -setup_margin 5 -repair_tns 100
    # Let hold repair use the HB delay cells (see shift_hold.tcl)
    set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $delay_cells
    detailed_placement
    check_placement -verbose

    # Destroy the wires of every net on a new, resized or moved cell
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getMaster] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $touched] nets to route again"
    global_route -end_incremental
    global_connect
    check_supplies

    # Route the changed nets
    set_routing_layers -signal M2-M5 -clock M4-M5
    detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
    if {![file exists $reports/${stage}_drc.rpt]} {
        error "eco: the router wrote no DRC report"
    }
    set file [open $reports/${stage}_drc.rpt r]
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
    close $file
    if {$violations} {
        error "eco: $violations DRC violations, see $reports/${stage}_drc.rpt"
    }
} else {
    puts "eco: nothing to repair"
}

write_db $build/$stage.odb
puts "eco: wrote $build/$stage.odb"

# Extract the routed wires again
# Same cut resistances as the route stage.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/$stage.spef
read_spef -corner SS $build/$stage.spef
read_spef -corner FF $build/$stage.spef
report_stage $stage $reports
set antenna_nets [check_antennas -report_file $reports/${stage}_antenna.txt]
set file [open $reports/${stage}_summary.txt a]
puts $file "antenna_nets $antenna_nets"
close $file
