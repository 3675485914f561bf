# Clock insertion, skew and slew

set measure_name clock_tree
source [file join [file dirname [info script]] common.tcl]

# Read the design
# At the top, core_clk is judged across the hierarchy, so the lanes' netlists
# are read in flat.
if {$measure_level eq "bfe_lane"} {
    load_lane_database
} else {
    load_flat_design
}
read_mode_constraints
check_annotation

# Measure every clock of the mode
clock_tree_checks [all_clocks]

# Find the clock-path slew limits in the constraints read
# The value is the first word of set_max_transition that is not an option. A
# line that names -clock_path but gives no plain number there fails, so that a
# limit is never skipped unread.
set slew_limit ""
foreach file $measure_constraints {
    set handle [open $file r]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    set number 0
    foreach line [split $text "\n"] {
        incr number
        set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
        if {[lindex $words 0] ne "set_max_transition" || "-clock_path" ni $words} continue
        set value ""
        foreach word [lrange $words 1 end] {
            if {![string match -* $word]} {
                set value $word
                break
            }
        }
        if {![string is double -strict $value]} {
            limit 0 "clock-path slew limit read from $file line $number ('$value' is not a number)"
            continue
        }
        puts "clock_tree: clock-path slew limit $value ps in $file line $number"
        if {$slew_limit eq "" || $value < $slew_limit} {
            set slew_limit $value
        }
    }
}

# Read the slew at every pin of the clock network
# Buffers, gates, muxes and the register and SRAM clock pins are all on it.
set clock_pins 0
set worst_slew 0.0
set worst_pin ""
set over {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
    incr clock_pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
        lappend over [format "%s %.1f ps" [get_full_name $pin] $slew]
    }
}
puts [format "clock_tree: slew at %d clock network pins, worst %.1f ps at %s" $clock_pins $worst_slew $worst_pin]
if {$slew_limit eq ""} {
    puts "clock_tree: the constraints set no clock-path slew limit (set_max_transition -clock_path), so no pin is judged"
} else {
    limit [expr {$clock_pins > 0 && ![llength $over]}] \
        [format "clock-tree slew at most %s ps at %s in %s (%d of %d pins over)" \
            $slew_limit $measure_corner $measure_mode [llength $over] $clock_pins]
    foreach line [lrange $over 0 9] {
        puts "     $line"
    }
}

finish
