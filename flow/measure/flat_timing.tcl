# Flat timing across the hierarchy

set measure_name flat_timing
source [file join [file dirname [info script]] common.tcl]
if {$measure_level ne "tourmaline_bfe"} {
    error "flat_timing: the flat design is the top with its lanes"
}
load_flat_design
read_mode_constraints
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
