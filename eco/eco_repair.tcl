# Functional ECO: timing repair of the patch, one corner a session

set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set design_top tourmaline_bfe
set design_input $::env(ECO_INPUT)
set stage $::env(ECO_STAGE)
set flow flow
source $flow/common.tcl
source $flow/place_checks.tcl
source $flow/stage_reports.tcl
source $flow/tourmaline_bfe/clock_figures.tcl
if {[llength $corners] != 1} {
    error "eco_repair: one corner expected, FLOW_CORNERS gives $corners"
}
set corner [lindex $corners 0]
set block [ord::get_db_block]
read_liberty -corner $corner $::env(LANE_VIEWS)/bfe_lane_$corner.lib

# Time the release's routed nets with its extraction, the new ones on placement
# The patch added pins to some of the release's nets. Their wires to those
# pins are left out, while the pins' own loads are counted.
estimate_parasitics -placement
read_spef -corner $corner $::env(ECO_RELEASE_SPEF)
set ::clock_tree_built 1
read_constraints $::env(ECO_SDC) $build/logs/${stage}_sdc.log

# Give axi_clk its source latency in shift, as release 1.1's timing ECO does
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
}

proc figures {corner} {
    return [format "setup %.1f ps (total %.1f), hold %.1f ps (total %.1f), %d slew violations" \
        [slack_ps $corner max] [tns_ps $corner max] [slack_ps $corner min] [tns_ps $corner min] \
        [sta::max_slew_violation_count]]
}
puts "eco_repair: $::env(ECO_MODE) at $corner before repair, [figures $corner]"

# Keep every cell and net of release 1.1 as it is in the setup repair
# Only the patch's cells may then be resized, and buffers go only on nets
# that reach a cell of the patch. A hold buffer goes in ahead of a register's
# pin, the release's registers included, so the hold repairs hold nothing.
set start_cells [dict create]
set held {}
set patch_nets [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
    if {[odb::dbBoolProperty_find $inst eco_new] ne "NULL"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set patch_nets [[$iterm getNet] getName] 1
            }
        }
        continue
    }
    if {$::env(ECO_REPAIR) eq "setup" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[dict exists $patch_nets [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
    if {$::env(ECO_REPAIR) eq "setup" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "eco_repair: [llength $held] cells and [llength $held_nets] nets of the release held"

# Repair hold only into the patch
# Hold goes to its margin only at register pins on a net of the patch, so
# that release 1.1's own paths are not repaired again (in E4 the shift stage
# buffered 33 of its scan hops across the die).
if {$::env(ECO_REPAIR) eq "hold"} {
    set outside {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        foreach pin {D SI} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            if {![dict exists $patch_nets [[$iterm getNet] getName]]} {
                lappend outside [string map {\\ {}} [$inst getName]]/$pin
            }
        }
    }
    set_false_path -hold -to [get_pins $outside]
    puts "eco_repair: hold left as it is at [llength $outside] register pins off the patch"
}

# Repair
switch $::env(ECO_REPAIR) {
    setup {
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
        repair_timing -setup -setup_margin $::env(ECO_MARGIN_PS) -sequence "vt_swap,sizeup,swap,buffer" -skip_gate_cloning
    }
    hold {
        repair_timing -hold -hold_margin $::env(ECO_MARGIN_PS)
    }
    default {
        error "eco_repair: unknown repair $::env(ECO_REPAIR)"
    }
}
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# Mark the cells that the repair added
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        odb::dbBoolProperty_create $inst eco_new 1
        incr added
    }
}
puts "eco_repair: $added cells added"

# Legalize the patch's cells with every other cell locked
set locked {}
set moving {}
foreach inst [$block getInsts] {
    if {[odb::dbBoolProperty_find $inst eco_new] ne "NULL"} {
        lappend moving [string map {\\ {}} [$inst getName]]
        continue
    }
    set status [$inst getPlacementStatus]
    if {$status ni {LOCKED FIRM COVER}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst $status
    }
}
set_placement_padding -instances [get_cells -quiet $moving] -left 1 -right 1
detailed_placement
foreach {inst status} $locked {
    $inst setPlacementStatus $status
}
check_placement -verbose
estimate_parasitics -placement
read_spef -corner $corner $::env(ECO_RELEASE_SPEF)
puts "eco_repair: $::env(ECO_MODE) at $corner after repair, [figures $corner]"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/${stage}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/${stage}_hold.txt
write_db $::env(ECO_OUTPUT)
