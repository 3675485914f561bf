# Power in scan shift

set measure_name power_shift
source [file join [file dirname [info script]] common.tcl]
if {$measure_mode ne "shift"} {
    error "power_shift: mode '$measure_mode' given, the script measures shift only"
}

# Load the routed level with its parasitics
# The lane is read from its database. The top is read flat from the final
# netlists, because its database holds the lanes as abstracts without power.
if {$measure_level eq "bfe_lane"} {
    load_lane_database
} else {
    load_flat_design
}
read_mode_constraints
check_annotation

# Check that the constraints hold the block in shift
set clock [get_clocks -quiet scan_clk]
if {![llength $clock]} {
    limit 0 "scan_clk defined by the shift constraints"
    finish
}
set period [get_property $clock period]
puts [format "power_shift: scan_clk period %.1f ps from the shift constraints" $period]

foreach name {test_mode scan_en} {
    set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $name]]]
    limit [expr {$value eq "1"}] "$name held at 1 (reads $value)"
}

# Find the scan flip-flops and check that each shifts on a clock
set flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*"]
limit [expr {[llength $flops] > 0}] "scan flip-flops found ([llength $flops])"
set not_shifting 0
set unclocked 0
foreach flop $flops {
    set enable [get_pins -of_objects $flop -filter "lib_pin_name == SE"]
    if {[sta::pin_sim_logic_value $enable] ne "1"} {
        incr not_shifting
    }
    set clock_pin [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
    if {![llength [get_property $clock_pin clocks]]} {
        incr unclocked
    }
}
limit [expr {$not_shifting == 0}] "every scan flip-flop has SE at 1 ($not_shifting without)"
limit [expr {$unclocked == 0}] "every scan flip-flop is clocked in shift ($unclocked without a clock)"

# Set the shift activity
# With random-fill patterns each flip-flop takes a bit that differs from its
# own in half of the shift cycles, so its output toggles 0.5 times a cycle.
# The tester holds every other input, and the flip-flops take only SI.
set activity [expr {[info exists ::env(POWER_SHIFT_ACTIVITY)] ? $::env(POWER_SHIFT_ACTIVITY) : 0.5}]
set outputs [get_pins -of_objects $flops -filter "direction == output"]
set_power_activity -input -activity 0
set_power_activity -input_ports [get_ports scan_in*] -activity $activity -duty 0.5 -clock scan_clk
set_power_activity -pins $outputs -activity $activity -duty 0.5 -clock scan_clk
puts [format "power_shift: %d flip-flop outputs and the scan inputs at %.2f toggles a scan_clk cycle" \
    [llength $outputs] $activity]

# Report the power and read it back
with_output_to_variable report {
    report_power -format json -digits 6
}
set groups {Sequential Combinational Clock Macro Pad Total}
set figures {}
foreach group $groups {
    set pattern "\"$group\":\\s*\{\\s*"
    foreach kind {internal switching leakage total} {
        append pattern "\"$kind\":\\s*(\[-+0-9.eE\]+),?\\s*"
    }
    append pattern "\}"
    if {[regexp $pattern $report -> internal switching leakage total]
            && [string is double -strict $total]} {
        dict set figures $group [list $internal $switching $leakage $total]
    }
}
limit [expr {[dict size $figures] == [llength $groups]}] \
    "power report read ([dict size $figures] of [llength $groups] groups)"
if {[dict size $figures] != [llength $groups]} {
    puts "     [string range [string map {\n " "} $report] 0 300]"
    finish
}

# Print the figures in mW
foreach group $groups {
    lassign [dict get $figures $group] internal switching leakage total
    puts [format "power_shift: %-13s %9.4f mW (internal %.4f, switching %.4f, leakage %.4f)" \
        $group [expr {1e3 * $total}] [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}]]
}
set total [expr {1e3 * [lindex [dict get $figures Total] 3]}]
limit [expr {$total > 0.0}] [format "%s shift power %.3f mW at %s, activity %.2f" \
    $measure_level $total $measure_corner $activity]
finish
