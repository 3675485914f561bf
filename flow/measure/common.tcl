# Measurement set-up

set measure_checks 0
set measure_failures 0
set measure_level $::env(MEASURE_LEVEL)
set measure_corner [expr {[info exists ::env(MEASURE_CORNER)] ? $::env(MEASURE_CORNER) : ""}]
set measure_mode [expr {[info exists ::env(MEASURE_MODE)] ? $::env(MEASURE_MODE) : ""}]
if {$measure_level ni {bfe_lane tourmaline_bfe} || $measure_corner ni {SS TT FF ""} || $measure_mode ni {func shift ""}} {
    error "$measure_name: unknown level '$measure_level', corner '$measure_corner' or mode '$measure_mode'"
}
puts "$measure_name: level $measure_level, mode '$measure_mode', corner '$measure_corner'"

# Judge one limit
proc limit {passed text} {
    global measure_checks measure_failures
    incr measure_checks
    if {$passed} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr measure_failures
    }
}

# Stop at a missing input
proc require_inputs {args} {
    global measure_name
    foreach path $args {
        if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
            puts "FAIL input '$path' is missing or empty"
            puts "$measure_name: stopped"
            exit 1
        }
    }
}

# Print the verdict and leave
# A session that judged nothing fails too.
proc finish {} {
    global measure_name measure_checks measure_failures
    if {$measure_checks == 0} {
        puts "FAIL no limit was judged"
        incr measure_failures
    }
    puts "$measure_name: $measure_checks limits judged, $measure_failures failed"
    exit [expr {$measure_failures ? 1 : 0}]
}

# Silence the readers' mass warnings
# The kit's SIMPLE views flag output-pin timing groups (1212), which the flow
# suppresses as well. Fillers and taps become empty boxes (198), and a SPEF
# node that names no pin (1652) is dropped. check_cells and check_annotation
# judge what those two leave behind, so the warnings only fill the log.
proc quiet_messages {} {
    foreach id {198 1212 1652} {
        if {[info commands suppress_message] ne ""} {
            suppress_message STA $id
        } else {
            suppress_msg $id
        }
    }
}

# Read the Liberty views of the session's corner
# One corner per session, because with several corners loaded a generated
# clock's latency mixes them. The SRAMs have a typical view only, which
# stands in at both corners as in the flow.
proc read_corner_libraries {} {
    global measure_corner
    if {$measure_corner eq ""} {
        error "no corner given for the timing views"
    }
    quiet_messages
    set libraries [concat $::env(${measure_corner}_LIBS) $::env(MEASURE_MACRO_LIBS)]
    require_inputs {*}$libraries
    foreach library $libraries {
        read_liberty $library
    }
}

# Read the routed lane database and its parasitics
proc load_lane_database {} {
    global measure_name
    set database $::env(MEASURE_LANE_DB)
    set spef $::env(MEASURE_LANE_SPEF)
    require_inputs $database $spef
    read_corner_libraries
    puts "$measure_name: reading $database and $spef"
    read_db $database
    read_spef $spef
    check_cells
}

# Read the whole design flat, with the lane netlist under every lane instance
proc load_flat_design {} {
    global measure_name
    set top $::env(MEASURE_TOP_NETLIST)
    set top_spef $::env(MEASURE_TOP_SPEF)
    set lane $::env(MEASURE_LANE_NETLIST)
    set lane_spef $::env(MEASURE_LANE_SPEF)
    require_inputs $top $top_spef $lane $lane_spef
    read_corner_libraries
    puts "$measure_name: reading $top and $lane"
    read_verilog $top
    read_verilog $lane
    link_design tourmaline_bfe
    set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == bfe_lane" *] {get_full_name $cell}]]
    set expected {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}
    if {$lanes ne $expected} {
        puts "FAIL lane instances are {$lanes}, not {$expected}"
        puts "$measure_name: stopped"
        exit 1
    }
    puts "$measure_name: reading $top_spef"
    read_spef $top_spef
    foreach instance $lanes {
        puts "$measure_name: reading $lane_spef under $instance"
        read_spef -path $instance $lane_spef
    }
    check_cells
}

# Check that every cell with pins has a timing view
# The netlist readers turn a cell without one into an empty box with only a
# warning. Fillers and taps have no pins and need none.
proc check_cells {} {
    set boxes {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical]} continue
        if {[llength [get_lib_cells -quiet -of_objects $cell]]} continue
        if {[llength [get_pins -quiet -of_objects $cell]]} {
            lappend boxes [get_full_name $cell]
        }
    }
    limit [expr {![llength $boxes]}] "every cell with pins has a timing view ([llength $boxes] without)"
    foreach name [lrange $boxes 0 9] {
        puts "     $name"
    }
}

# Read the mode's constraints with a built clock tree, then any extra files
proc read_mode_constraints {} {
    global measure_name measure_mode measure_constraints
    set sdc $::env(MEASURE_[string toupper $measure_mode]_SDC)
    require_inputs $sdc
    set ::clock_tree_built 1
    puts "$measure_name: reading $sdc"
    read_sdc $sdc
    set measure_constraints [list $sdc]
    foreach extra $::env(MEASURE_EXTRA) {
        require_inputs $extra
        puts "$measure_name: reading $extra"
        source $extra
        lappend measure_constraints $extra
    }
}

# Check that the parasitics cover every net that carries timing
# A driver without loads (a dummy clock load, an unused port) or a tie cell's
# output carries no timing, so it is counted and allowed. Any other driver in
# the report, or a report line that doesn't parse, fails.
proc check_annotation {} {
    with_output_to_variable report {
        report_parasitic_annotation -report_unannotated
    }
    set sections 0
    set allowed 0
    set missing {}
    set unread {}
    foreach line [split $report "\n"] {
        if {[regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} {
            incr sections
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            if {[driver_carries_timing $name]} {
                lappend missing $name
            } else {
                incr allowed
            }
        } elseif {![regexp {^(  \S+)?$} $line]} {
            lappend unread $line
        }
    }
    limit [expr {$sections == 2 && ![llength $unread]}] \
        "parasitic annotation report read ([llength $unread] lines not understood)"
    foreach line [lrange $unread 0 4] {
        puts "     $line"
    }
    limit [expr {![llength $missing]}] \
        "parasitics on every timed net ([llength $missing] drivers without, $allowed allowed without loads or as ties)"
    foreach name [lrange $missing 0 9] {
        puts "     $name"
    }
}

# Whether a driver from the annotation report has loads and switches
proc driver_carries_timing {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set cell [get_cells -of_objects $pin]
        if {![llength [get_pins -quiet -of_objects $cell -filter "direction == input"]]} {
            return 0
        }
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        return 1
    }
    if {![llength $net] || $net eq "NULL"} {
        return 0
    }
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "input"} {
            return 1
        }
    }
    return 0
}

# Clock pins of the memories
proc memory_clock_pins {} {
    set pins {}
    foreach master [get_lib_cells */*] {
        if {![get_property $master is_memory]} continue
        foreach cell [get_cells -hierarchical -quiet -filter "ref_name == [get_name $master]" *] {
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin is_clock]} {
                    lappend pins $pin
                }
            }
        }
    }
    return [lsort -unique $pins]
}

# Clock pins of the registers and memories that a clock reaches
proc clock_sinks {clock memories} {
    set falling [all_registers -fall_clock $clock -clock_pins]
    if {[llength $falling]} {
        limit 0 "$clock has [llength $falling] falling-edge registers, which are not measured"
    }
    set sinks [all_registers -rise_clock $clock -clock_pins]
    foreach pin $memories {
        if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
            lappend sinks $pin
        }
    }
    return $sinks
}

# Late clock arrival at each pin, less the clock's edge, in ps
# OpenSTA passes no rising edge through a clock gate whose enable is held at
# 1, as scan_en holds every gate in shift. Such a pin's falling arrival less
# the falling edge stands in, and the pins are counted in substituted.
proc arrivals {pins rise fall} {
    upvar substituted substituted
    set substituted 0
    set times {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set edge $rise
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
            set arrival [get_property $pin arrival_max_fall]
            set edge $fall
            incr substituted
        }
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
            error "no clock arrival at [get_full_name $pin]"
        }
        lappend times [expr {$arrival - $edge}]
    }
    return $times
}

# Clock insertion and skew
# Insertion is the late arrival at each register's clock pin, from the clock's
# port or from the reference pin, and skew is the spread of those arrivals.
# report_clock_skew is not used, because it reads several times the spread of
# the arrivals on this design.
proc clock_tree_checks {clocks {every_limit 1}} {
    global measure_corner measure_mode measure_level

    # Insertion and skew limits in ps, by level, mode and clock
    # The lane's core_clk has no limit of its own, because the specification's
    # limit covers the hierarchy and is judged at the top. Shift has none.
    set limits {
        bfe_lane,func,rx_clk {350 80}
        tourmaline_bfe,func,core_clk {595 100}
        tourmaline_bfe,func,axi_clk {420 80}
        tourmaline_bfe,func,rx_clk* {350 80}
    }
    set memories [memory_clock_pins]
    set judged {}
    foreach clock $clocks {
        set name [get_name $clock]
        set rise [sta::time_sta_ui [$clock time rise]]
        set fall [sta::time_sta_ui [$clock time fall]]
        set sinks [clock_sinks $name $memories]
        if {![llength $sinks]} {
            limit 0 "$name reaches a register"
            continue
        }

        # Take an rx clock at the top from its partition's pin
        # A hierarchical pin has no arrival of its own, so the top's driver of
        # the pin stands in, and the top's wire to the pin counts against the
        # partition.
        set reference 0.0
        set from "its port"
        if {$measure_level eq "tourmaline_bfe" && [regexp {^rx_clk([0-7])$} $name -> lane]} {
            set outside {}
            foreach pin $sinks {
                if {![string match "u_lane$lane/*" [get_full_name $pin]]} {
                    lappend outside [get_full_name $pin]
                }
            }
            limit [expr {![llength $outside]}] "$name clocks only u_lane$lane ([llength $outside] registers outside)"
            set driver [partition_pin_driver u_lane$lane/rx_clk]
            if {$driver ne ""} {
                set reference [lindex [arrivals [list $driver] $rise $fall] 0]
                set from "[get_full_name $driver], driving u_lane$lane/rx_clk"
            } else {
                set from "its port, wired to u_lane$lane/rx_clk"
            }
        }

        set times [lmap time [arrivals $sinks $rise $fall] {expr {$time - $reference}}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set skew [expr {$high - $low}]
        puts [format "clock %s %s %s: %d sinks, insertion %.1f to %.1f ps from %s, skew %.1f ps" \
            $name $measure_mode $measure_corner [llength $sinks] $low $high $from $skew]
        if {$name eq "core_clk" && $measure_level eq "tourmaline_bfe"} {
            core_clock_parts $sinks $times
        }
        if {$substituted} {
            puts "     $substituted sinks behind clock gates held open have no rising edge in OpenSTA, so their falling edge is measured"
        }

        set entry ""
        dict for {key values} $limits {
            lassign [split $key ,] level mode pattern
            if {$level eq $measure_level && $mode eq $measure_mode && [string match $pattern $name]} {
                set entry $key
            }
        }
        if {$entry eq ""} {
            puts "     $name has no insertion or skew limit at $measure_level in $measure_mode"
            continue
        }
        lassign [dict get $limits $entry] insertion_limit skew_limit
        dict incr judged $entry
        if {$substituted} {
            limit 0 "$name has a rising-edge arrival at every sink ($substituted without)"
        }
        limit [expr {$high <= $insertion_limit}] \
            [format "%s insertion %.1f ps at %s (at most %d)" $name $high $measure_corner $insertion_limit]
        limit [expr {$skew <= $skew_limit}] \
            [format "%s skew %.1f ps at %s (at most %d)" $name $skew $measure_corner $skew_limit]
    }

    # Every limit of this level and mode must have found its clock
    if {!$every_limit} {
        return
    }
    dict for {key values} $limits {
        lassign [split $key ,] level mode pattern
        if {$level eq $measure_level && $mode eq $measure_mode && ![dict exists $judged $key]} {
            limit 0 "clock $pattern found in the constraints and measured"
        }
    }
}

# Spread of core_clk over the top's own sinks and each lane's
proc core_clock_parts {sinks times} {
    set parts {}
    foreach pin $sinks time $times {
        set part top
        regexp {^(u_lane[0-7])/} [get_full_name $pin] -> part
        dict lappend parts $part $time
    }
    foreach part [lsort -dictionary [dict keys $parts]] {
        set values [dict get $parts $part]
        puts [format "     %s: %d sinks, %.1f to %.1f ps" $part [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}

# The top's leaf driver of a partition pin, or nothing for a port
proc partition_pin_driver {name} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
            return $pin
        }
    }
    return ""
}
