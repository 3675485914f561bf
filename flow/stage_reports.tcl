# Stage reports after the clock tree

proc slack_ps {scene min_max} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $min_max]]
}

proc tns_ps {scene min_max} {
    return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max]]
}

# Measure each clock's insertion and skew at its registers
# The latency of a register is midway between its early and late arrival,
# measured from the clock's port, as the port budgets count it.
# Clocks that match a pattern in macro_clocks drive only macros at this
# level and are left out.
proc clock_tree_figures {{macro_clocks {}}} {
    set figures {}
    foreach clock [all_clocks] {
        set skip 0
        foreach pattern $macro_clocks {
            if {[string match $pattern [get_name $clock]]} {
                set skip 1
            }
        }
        if {$skip} continue
        lassign [::clock_arrival::measure $clock] name pins means
        if {![dict size $pins]} {
            error "reports: $name reaches no register through a propagated tree"
        }
        foreach scene {SS FF} {
            set times {}
            dict for {pin corners} $pins {
                lappend times [sta::time_sta_ui [dict get $corners $scene]]
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            dict set figures $name $scene [list [llength $times] $low $high [expr {$high - $low}]]
        }
    }
    return $figures
}

# Write the stage's summary and path reports
proc report_stage {stage reports {macro_clocks {}}} {
    set summary $reports/${stage}_summary.txt
    set file [open $summary w]
    foreach {label scene min_max} {setup SS max hold FF min hold_ss SS min} {
        puts $file [format "%s_wns_ps %.1f" $label [slack_ps $scene $min_max]]
        puts $file [format "%s_tns_ps %.1f" $label [tns_ps $scene $min_max]]
    }
    dict for {name scenes} [clock_tree_figures $macro_clocks] {
        dict for {scene values} $scenes {
            lassign $values sinks low high skew
            puts $file [format "clock %s %s sinks %d insertion_min_ps %.1f insertion_max_ps %.1f skew_ps %.1f" \
                $name $scene $sinks $low $high $skew]
        }
    }

    # Count cells and area
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cell_area 0.0
    set cells 0
    set slvt 0
    set clock_buffers 0
    set hold_buffers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
            incr clock_buffers
        }
        if {[string match hold* [$inst getName]]} {
            incr hold_buffers
        }
    }
    puts $file [format "cells %d" $cells]
    puts $file [format "clock_buffers %d" $clock_buffers]
    puts $file [format "hold_buffers %d" $hold_buffers]
    puts $file [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
    puts $file [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
    close $file

    # Print the summary to the log
    set file [open $summary r]
    foreach line [split [string trim [read $file]] "\n"] {
        puts "$stage: $line"
    }
    close $file

    report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.txt
    report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded \
        -digits 1 > $reports/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.txt

    # Stop on an SLVT share over the specification's 28%
    set share [expr {100.0 * $slvt / $cells}]
    if {$share > 28.0} {
        error [format "%s: SLVT share %.1f%% is over 28%%" $stage $share]
    }
}
