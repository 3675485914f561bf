# Gray pointer bus delay and skew

set measure_name gray_skew
source [file join [file dirname [info script]] common.tcl]
if {$measure_level ne "bfe_lane" || $measure_mode ne "func"} {
    error "gray_skew: the pointers cross only in the lane's functional mode"
}
load_lane_database
read_mode_constraints
check_annotation

# Find the Gray buses
# Only the pointers cross in synchronizers wider than one bit, whose first
# stage flip-flops are named stage1_q with a bit index.
set buses {}
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {[regexp {^(.*)\.stage1_q\[([0-9]+)\]_reg/D$} $name -> bus bit] ||
        [regexp {^(.*)\.stage1_q_reg\[([0-9]+)\]/D$} $name -> bus bit]} {
        dict set buses $bus $bit $pin
    }
}
limit [expr {[dict size $buses] == 2}] \
    "write and read pointer synchronizers found ([dict size $buses] multi-bit synchronizers)"

proc clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    error "gray_skew: [get_full_name $cell] has no clock pin"
}

# Measure each bit from its launching register to the first stage
# A bit's delay counts from the launching clock pin to the D pin, as the
# max-delay exception does. The skew also counts the clock arrivals at both
# ends, so it is the spread of each bit's arrival at the D pin against its own
# capture clock edge.
set report $::env(MEASURE_OUT)/gray_skew_${measure_corner}_paths.txt
file delete $report
dict for {bus bits} $buses {
    set delays {}
    set margins {}
    set clocks {}
    foreach bit [lsort -integer [dict keys $bits]] {
        set pin [dict get $bits $bit]
        set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
        if {$path eq ""} {
            limit 0 "$bus bit $bit has a timed path into [get_full_name $pin]"
            continue
        }

        # Read the path before any other query, which leaves it stale
        set start [get_property $path startpoint]
        set data [get_property [lindex [get_property $path points] end] arrival]
        set from [get_name [get_property $path startpoint_clock]]
        set to [get_name [get_property $path endpoint_clock]]
        set crossing "$from to $to"
        lappend clocks [list $from $to]

        set launch [clock_pin [get_cells -of_objects $start]]
        set capture [clock_pin [get_cells -of_objects $pin]]
        set launch_arrival [get_property $launch arrival_max_rise]
        set capture_arrival [get_property $capture arrival_max_rise]
        set delay [expr {$data - $launch_arrival}]
        lappend delays $delay
        lappend margins [expr {$data - $capture_arrival}]
        report_checks -to $pin -path_delay max -format full_clock_expanded -digits 1 >> $report
        puts [format "gray_skew: %s bit %d from %s (%s): %.1f ps, launch clock %.1f ps, capture clock %.1f ps" \
            $bus $bit [get_full_name [get_cells -of_objects $start]] $crossing $delay $launch_arrival $capture_arrival]
    }
    if {![llength $delays]} continue
    set pairs [lsort -unique $clocks]
    lassign [lindex $pairs 0] from to
    limit [expr {[llength $pairs] == 1 && $from ne $to}] "$bus launched on one clock and captured on another ($pairs)"
    set longest [tcl::mathfunc::max {*}$delays]
    set data_skew [expr {$longest - [tcl::mathfunc::min {*}$delays]}]
    set skew [expr {[tcl::mathfunc::max {*}$margins] - [tcl::mathfunc::min {*}$margins]}]
    limit [expr {$longest <= 700}] \
        [format "%s every bit at most 700 ps at %s (longest %.1f ps)" $bus $measure_corner $longest]
    limit [expr {$skew <= 150}] \
        [format "%s bit-to-bit skew %.1f ps at %s with clock arrivals, %.1f ps without (at most 150)" \
            $bus $skew $measure_corner $data_skew]
}
puts "gray_skew: paths in $report"

finish
