# Lane placement

set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set design_top bfe_lane
set design_input $build/3_pdn.odb
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. place_checks.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]

# Read the constraints and keep the copy that this stage used
read_constraints $::env(SDC_FILE) $build/logs/4_place_sdc.log
file copy -force $::env(SDC_FILE) $build/4_place.sdc

# Check the constraints before placing
check_constraints $reports/4_place_check_setup.txt

# Remove the synthesis buffers and buffer the ports
# ABC buffers for a guessed load, so repair buffers again from the placement.
puts "place: [llength [get_cells *]] cells from synthesis"
remove_buffers
buffer_ports -buffer_cell [lindex $::env(BUFFER_CELL) 0]

# Place globally and stitch the scan chains
puts "place: global placement"
# The chains are stitched on a first placement without timing, because the
# timing-driven placer's repairs leave the resizer holding pins that the
# stitching removes (repair_design then crashed). The second placement starts
# from the first and sees the chain nets.
global_placement -density 0.65 -pad_left 1 -pad_right 1
source [file join [file dirname [info script]] .. scan_stitch.tcl]
# The timing-driven placer keeps its own buffering from its first iteration
# unless told otherwise: 3,890 buffers (5.3 points of utilization) on a
# placement that had not spread yet, in L8.
global_placement -timing_driven -skip_initial_place -density 0.65 -pad_left 1 -pad_right 1 \
    -keep_resize_below_overflow 0

# Repair with estimated parasitics
# scan_en is constant in the functional SDC, which hides its net from the
# slew repair, so the case analysis is lifted for a second pass. That pass
# keeps to buffers up to BUFx5: with the large ones it built the scan_en tree
# from 190 BUFx12f and 77 BUFx6f (61 um2, 1 point) in L8, on a net that never
# switches in function or shift.
puts "place: repair"
estimate_parasitics -placement
repair_design
set large_buffers [get_lib_cells {BUFx6f_* BUFx8_* BUFx10_* BUFx12_* BUFx12f_* BUFx16f_* BUFx24_*}]
set_dont_use $large_buffers
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
unset_dont_use $large_buffers
repair_timing -setup -setup_margin 10 -repair_tns 100

# Legalize
puts "place: detailed placement"
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of the new cells and check every macro and supply pin
global_connect
check_macros
check_supplies

write_db $build/4_place.odb
puts "place: wrote $build/4_place.odb"

# Report timing
puts "place: reports"
proc slack_ps {scene min_max} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $min_max]]
}
proc tns_ps {scene min_max} {
    return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max]]
}
set setup_wns [slack_ps SS max]
set setup_tns [tns_ps SS max]
set hold_wns [slack_ps FF min]
set hold_tns [tns_ps FF min]

# Count cells by kind and flavour
set counts {}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts tap
        continue
    }
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
    regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour
    dict incr counts flavour_$flavour
    switch -glob $name {
        DFF* - SDF* { dict incr counts flip_flop }
        ICG* { dict incr counts clock_gate }
        TIE* { dict incr counts tie }
        BUF* - HB* { dict incr counts buffer }
        INV* { dict incr counts inverter }
        default { dict incr counts logic }
    }
}

set file [open $reports/4_place_summary.txt w]
puts $file [format "setup_wns_ss_ps %.1f" $setup_wns]
puts $file [format "setup_tns_ss_ps %.1f" $setup_tns]
puts $file [format "hold_wns_ff_ps %.1f" $hold_wns]
puts $file [format "hold_tns_ff_ps %.1f" $hold_tns]
puts $file [format "cells %d" $cells]
dict for {kind count} $counts {
    puts $file [format "cells_%s %d" $kind $count]
}
puts $file [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "core_area_um2 %.1f" $core_area]
puts $file [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
close $file
puts [format "place: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" $setup_wns $setup_tns $hold_wns]
puts [format "place: %d cells, SLVT %.1f%%, utilization %.1f%%" $cells [expr {100.0 * $slvt / $cells}] [expr {100.0 * $cell_area / $core_area}]]

# Report where the rx logic and the MAC array sit
set file [open $reports/4_place_location.txt w]
puts $file [format "%-28s %6s %8s %8s %8s" instances cells y10_um y50_um y90_um]
foreach pattern {u_frontend.u_align.* u_frontend.u_descramble.* u_frontend.u_write.* u_frontend.u_store.* u_frontend.u_read.* u_tone_register.* u_mac_array.* u_psum_output.*} {
    set heights {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend heights [ord::dbu_to_microns [lindex [$inst getLocation] 1]]
        }
    }
    set heights [lsort -real $heights]
    set count [llength $heights]
    if {!$count} {
        error "place: no instance matches $pattern"
    }
    puts $file [format "%-28s %6d %8.1f %8.1f %8.1f" $pattern $count \
        [lindex $heights [expr {$count / 10}]] [lindex $heights [expr {$count / 2}]] \
        [lindex $heights [expr {$count * 9 / 10}]]]
}
close $file

# Summarize the worst setup paths with their logic depth
set file [open $reports/4_place_paths.txt w]
puts $file [format "%-60s %-60s %9s %5s" startpoint endpoint slack_ps depth]
set path_ends [find_timing_paths -path_delay max -scenes SS -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $path_ends 0 4] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set instances {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[sta::Pin_is_top_level_port $pin]} continue
        set inst [get_full_name [$pin instance]]
        if {[lsearch -exact $instances $inst] < 0} {
            lappend instances $inst
        }
    }
    set depth [expr {max(0, [llength $instances] - 2)}]
    puts $file [format "%-60s %-60s %9.1f %5d" [get_full_name $start] [get_full_name $end] [get_property $path_end slack] $depth]
}
puts $file ""
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/4_place_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $reports/4_place_hold.txt
close $file

# Report what the crossing exceptions matched, and their worst paths
set file [open $reports/4_place_exceptions.txt w]
foreach {name pins} [list core_first_stages $core_first_stages rx_first_stages $rx_first_stages storage $storage] {
    puts $file "$name [llength $pins]"
}
foreach pin [concat $core_first_stages $rx_first_stages] {
    puts $file "  [get_full_name $pin]"
}
close $file
report_checks -path_delay max -scenes SS -from [get_clocks rx_clk] -to [get_clocks core_clk] \
    -group_path_count 20 -format end > $reports/4_place_crossings.txt
report_checks -path_delay max -scenes SS -from [get_clocks core_clk] -to [get_clocks rx_clk] \
    -group_path_count 20 -format end >> $reports/4_place_crossings.txt

# Check the constraints
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_drv.txt

# Estimate congestion
# The database is already written, so these routes are only a measure.
set_global_routing_layer_adjustment M2-M5 0.25
utl::teeFileBegin $reports/4_place_global_route.txt
global_route -allow_congestion -verbose -congestion_report_file $reports/4_place_congestion.rpt
utl::teeFileEnd
puts "place: global route estimate in $reports/4_place_global_route.txt"

# Stop on an SLVT share over the specification's 28%
set share [expr {100.0 * $slvt / $cells}]
if {$share > 28.0} {
    error [format "place: SLVT share %.1f%% is over 28%%" $share]
}
