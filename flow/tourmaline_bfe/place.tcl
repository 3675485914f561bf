# Top placement

set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set design_top tourmaline_bfe
set design_input $build/3_pdn.odb
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. place_checks.tcl]
set block [ord::get_db_block]

# Read the lane views, one for each corner
foreach corner {SS FF} {
    read_liberty -corner $corner $::env(LANE_VIEWS)/bfe_lane_$corner.lib
}

# Read the functional constraints and check them before placing
# The top's own scan outputs are tied until the chains are stitched, so those
# ports may still have no path.
read_constraints $::env(SDC_FILE) $build/logs/4_place_sdc.log
check_constraints $reports/4_place_check_setup.txt {scan_out*}
set_routing_layers -signal M2-M7 -clock M4-M7

# Place globally
puts "place: global placement"
# The top's own chains are stitched on a first placement without timing, as
# in the lane, and the timing-driven placement starts from it. The lanes'
# chains run straight from the top's ports through the partitions.
# The timing-driven placement judges routability by the global router, with
# the global-route stage's layers and adjustments, since the default estimate
# (RUDY) does not see that the SRAMs block M1 to M4: on release 1.2's
# occasion map, whose cells straddled the SRAMs between columns 1 and 2, it
# read a congestion of 1.01 and inflated 2.9 um2 of cells, and the global
# router then found M2, M4 and M6 over capacity there (T53 to T55). With the
# global-route stage's adjustments of 0 on M6 and M7 the router's estimate
# found nothing to inflate, and the placement gave T55's figures (T59, T60);
# with 0.1 it moved cells, but the same gcells overflowed (T57). The first
# placement keeps the default estimate: once the global router has run in a
# session, the placer's timing-driven buffering stops with a floating-point
# exception (in dpl::Opendp::pointOffMacro, seen three times).
global_placement -routability_driven -density $::env(PLACE_DENSITY)
source [file join [file dirname [info script]] .. scan_stitch.tcl]
set routability {-routability_driven}
if {$::env(PLACE_ROUTABILITY_GRT)} {
    foreach {layers adjustment} $::env(GROUTE_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    lappend routability -routability_use_grt
}
puts "place: routability by [expr {$::env(PLACE_ROUTABILITY_GRT) ? {the global router} : {RUDY}}]"
global_placement -timing_driven {*}$routability -skip_initial_place -density $::env(PLACE_DENSITY)

# Release the mode pins for repair
# test_mode and scan_en are constant in each mode, so the resizer would leave
# their ports unbuffered and their wide nets over the slew limit. Their case
# analysis is lifted for buffering and design repair and set again after.
set held {}
foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
        dict set held [get_full_name $port] $value
        unset_case_analysis $port
    }
}

# Buffer the ports
# Every switching port needs a buffer of its own. The south ones land in the
# strip of rows under the lanes.
puts "place: port buffers"
buffer_ports -inputs -outputs -buffer_cell [lindex $::env(BUFFER_CELL) 0]

# Repair slew, capacitance, fanout and wire length
# With no limit on wire length, nets of 200 to 370 um kept one driver (T11):
# the net from the axi_phase register to the AXI logic at the west end read
# 350 ps of wire after routing, the worst setup path at -198 ps, and 173 pins
# were over the slew limit once extracted, which the ECO then buffered among
# the rows above the lanes. The margins cover the placement estimate's short
# reading of long nets (about 15% less capacitance than extraction, T7).
estimate_parasitics -placement
puts "place: design repair, wires up to $::env(MAX_WIRE_UM) um"
repair_design -max_wire_length $::env(MAX_WIRE_UM) -slew_margin $::env(REPAIR_SLEW_MARGIN) \
    -cap_margin $::env(REPAIR_CAP_MARGIN)
dict for {name value} $held {
    set_case_analysis $value [get_ports $name]
}

# Legalize
puts "place: detailed placement"
detailed_placement
estimate_parasitics -placement

# Report timing at both corners
# Clocks are ideal before the tree, so these figures leave out skew.
set summary [open $reports/4_place_summary.txt w]
proc say {text} {
    puts $::summary $text
    puts $text
}
proc report_slack {step} {
    foreach {corner side check} {SS max setup FF min hold} {
        set paths [find_timing_paths -scenes $corner -path_delay $side -sort_by_slack -group_path_count 1]
        set worst [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        set total 0.0
        foreach path [find_timing_paths -scenes $corner -path_delay $side -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1] {
            set total [expr {$total + [get_property $path slack]}]
        }
        say [format "%s_%s_%s_worst_slack_ps %s" $step $corner $check $worst]
        say [format "%s_%s_%s_total_negative_slack_ps %.1f" $step $corner $check $total]
    }
}
report_slack placed

# Repair setup
# Hold is left to the clock tree stage, where the clocks are propagated.
puts "place: setup repair"
repair_timing -setup -repair_tns 100
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack repaired

# Report the band's utilization
set core [$block getCoreArea]
set band_bottom 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bfe_lane"} {
        set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
    }
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set band_area [expr {double([$core dx]) * ([$core yMax] - $band_bottom) / $dbu / $dbu}]
set band_cells 0.0
set strip_cells 0.0
set srams 0.0
set count 0
set taps 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "bfe_lane"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set srams [expr {$srams + $area}]
        continue
    }
    if {[[$inst getBBox] yMin] >= $band_bottom} {
        set band_cells [expr {$band_cells + $area}]
    } else {
        set strip_cells [expr {$strip_cells + $area}]
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
        incr taps
    } else {
        incr count
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
}
say [format "cells %d" $count]
say [format "taps_and_endcaps %d" $taps]
say [format "slvt_pct %.1f" [expr {100.0 * $slvt / $count}]]
say [format "band_area_um2 %.0f" $band_area]
say [format "band_cell_area_um2 %.0f" $band_cells]
say [format "strip_cell_area_um2 %.0f" $strip_cells]
say [format "sram_area_um2 %.0f" $srams]
say [format "band_utilization_pct %.1f" [expr {100 * ($band_cells + $srams) / $band_area}]]
close $summary

# Report the worst paths
report_checks -scenes SS -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $reports/4_place_paths.txt
report_checks -scenes FF -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
    -format full_clock_expanded >> $reports/4_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt

# Connect the supplies of the new cells and check every macro and supply pin
global_connect
check_macros
check_supplies

write_db $build/4_place.odb
write_sdc -no_timestamp $build/4_place.sdc
puts "place: wrote $build/4_place.odb"
