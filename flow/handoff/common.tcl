# Hand-off check set-up

set handoff_checks 0
set handoff_failures 0

# Judge one limit
proc limit {passed text} {
    global handoff_checks handoff_failures
    incr handoff_checks
    if {$passed} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr handoff_failures
    }
}

# Stop at a missing input
proc require_inputs {args} {
    global handoff_name
    foreach path $args {
        if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
            puts "FAIL input '$path' is missing or empty"
            puts "$handoff_name: stopped"
            exit 1
        }
    }
}

# Print the verdict and leave
# A session that judged nothing fails too.
proc finish {} {
    global handoff_name handoff_checks handoff_failures
    if {$handoff_checks == 0} {
        puts "FAIL no limit was judged"
        incr handoff_failures
    }
    puts "$handoff_name: $handoff_checks limits judged, $handoff_failures failed"
    exit [expr {$handoff_failures ? 1 : 0}]
}

# Read Liberty views quietly
# The kit's SIMPLE views flag output-pin timing groups (1212), which the flow
# suppresses as well.
proc read_libraries {libraries} {
    suppress_message STA 1212
    require_inputs {*}$libraries
    foreach library $libraries {
        read_liberty $library
    }
}

# Whether a slack property is a finite number
# OpenSTA gives INF for a pin that no check times, which Tcl reads as a double.
proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

# Setup and hold figures of the session's constraints
# An endpoint is timed for a check when its slack for that check is finite.
# Of those that neither check times, a cell output without loads (a clock
# tree's dummy load) and a pin that a clock reaches (a clock gate's or an
# SRAM's clock pin) are left out, and one that case analysis or a tie cell
# holds, or whose cell's outputs they hold, is constant. OpenSTA passes no rising edge through a clock gate whose
# enable is held at 1, as scan_en holds every gate in shift, so the
# registers behind such a gate, and the ports that only they reach, are
# untimed there and counted apart. Sign-off times them itself. The rest are
# unconstrained.
proc timing_figures {} {
    set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set setup_endpoints 0
    set hold_endpoints 0
    set constant 0
    set gated 0
    set unconstrained {}
    foreach pin [sta::endpoints] {
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {[finite $setup]} {
            incr setup_endpoints
        }
        if {[finite $hold]} {
            incr hold_endpoints
        }
        if {[finite $setup] || [finite $hold] || [dangling $pin] || [llength [get_property $pin clocks]]} continue
        if {[held $pin]} {
            incr constant
        } elseif {[behind_open_gate $pin]} {
            incr gated
        } else {
            lappend unconstrained [get_full_name $pin]
        }
    }
    foreach name [lrange [lsort $unconstrained] 0 9] {
        puts "     unconstrained endpoint $name"
    }
    return [dict create \
        setup_wns_ps $setup_wns \
        hold_wns_ps $hold_wns \
        setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        hold_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
        setup_endpoints $setup_endpoints \
        hold_endpoints $hold_endpoints \
        constant_endpoints $constant \
        open_gate_endpoints $gated \
        unconstrained_endpoints [llength $unconstrained]]
}

# Whether a pin, or every output of its cell, is held at a constant
proc held {pin} {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        return 1
    }
    if {[get_property $pin is_port]} {
        return 0
    }
    set outputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    if {![llength $outputs]} {
        return 0
    }
    foreach output $outputs {
        if {[sta::pin_sim_logic_value $output] ni {0 1}} {
            return 0
        }
    }
    return 1
}

# Whether a pin is a cell output that drives nothing
proc dangling {pin} {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        return 0
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} {
        return 1
    }
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] in {input inout}} {
            return 0
        }
    }
    return [expr {![llength [get_ports -quiet -of_objects $net]]}]
}

# Whether an endpoint is untimed for want of a rising clock edge
# Either its own register's clock pins or every start of its fan-in see a
# falling clock edge and no rising one.
proc behind_open_gate {pin} {
    if {![get_property $pin is_port]} {
        set own [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
        if {[llength $own] && [only_falling $own]} {
            return 1
        }
    }
    set starts [get_fanin -to $pin -startpoints_only -flat]
    return [expr {[llength $starts] && [only_falling $starts]}]
}

proc only_falling {pins} {
    foreach pin $pins {
        if {[finite [get_property $pin arrival_max_rise]] || ![finite [get_property $pin arrival_max_fall]]} {
            return 0
        }
    }
    return 1
}
