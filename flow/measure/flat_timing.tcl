# Flat timing across the hierarchy

set measure_name flat_timing
source [file join [file dirname [info script]] common.tcl]
if {$measure_level ne "tourmaline_bfe"} {
    error "flat_timing: the flat design is the top with its lanes"
}
load_flat_design
read_mode_constraints

# Apply each lane's own crossing exceptions
# The top's SDC sees the lanes as blocks, so flat it would time the lanes'
# synchronizer first stages and buffer storage as synchronous paths. The same
# bounds as the lane's functional SDC are set on each lane's copies. Shift has
# one clock, and the lane's shift SDC has no such exceptions.
if {$measure_mode eq "func"} {
    set lanes [get_cells -quiet u_lane*]
    if {![llength $lanes]} {
        error "flat_timing: no lane instance found"
    }
    foreach lane $lanes {
        set name [get_full_name $lane]
        set index [string range $name [string length u_lane] end]
        set rx_clock [get_clocks rx_clk$index]
        set core_first_stages {}
        foreach pin [all_registers -clock core_clk -data_pins] {
            if {[string match $name/*.stage1_q*/D [get_full_name $pin]]} {
                lappend core_first_stages $pin
            }
        }
        set rx_first_stages {}
        foreach pin [all_registers -clock $rx_clock -data_pins] {
            if {[string match $name/*.stage1_q*/D [get_full_name $pin]]} {
                lappend rx_first_stages $pin
            }
        }
        set storage {}
        foreach cell [all_registers -clock $rx_clock -cells] {
            if {[string match $name/*.u_store.* [get_full_name $cell]]} {
                lappend storage $cell
            }
        }
        if {![llength $core_first_stages] || ![llength $rx_first_stages] || ![llength $storage]} {
            error "flat_timing: $name has no synchronizer first stage or buffer storage on one of its clocks"
        }
        set_max_delay 700 -ignore_clock_latency -from $rx_clock -to $core_first_stages
        set_false_path -hold -from $rx_clock -to $core_first_stages
        set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to $rx_first_stages
        set_false_path -hold -from [get_clocks core_clk] -to $rx_first_stages
        set_max_delay 1300 -ignore_clock_latency -from $storage -to [get_clocks core_clk]
        set_false_path -hold -from $storage -to [get_clocks core_clk]
        puts "flat_timing: $name crossings bounded ([llength $core_first_stages] core and [llength $rx_first_stages] rx first stages, [llength $storage] storage registers)"
    }
}
check_annotation

# Time the corner's own checks
# Setup is judged at SS and hold at FF. The other check of the corner is
# printed for reference only.
set judged [expr {$measure_corner eq "SS" ? "max" : "min"}]
foreach min_max {max min} {
    set check [expr {$min_max eq "max" ? "setup" : "hold"}]
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
    set text [format "%s WNS %.1f ps, TNS %.1f ps in %s at %s" $check $worst $total $measure_mode $measure_corner]
    if {$min_max eq $judged} {
        limit [expr {$worst >= 0.0}] "$text (at least 0)"
    } else {
        puts "flat_timing: $text, not judged at this corner"
    }
}

# Write the worst paths
set report $::env(MEASURE_OUT)/flat_timing_${measure_mode}_${measure_corner}_paths.txt
report_checks -path_delay $judged -group_path_count 20 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
puts "flat_timing: worst paths in $report"

# Measure core_clk across the hierarchy
if {$measure_mode eq "func"} {
    clock_tree_checks [get_clocks core_clk] 0
}

finish
