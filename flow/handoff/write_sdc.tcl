# Stand-alone constraints

set handoff_name write_sdc
source [file join [file dirname [info script]] common.tcl]
set design $::env(DESIGN_TOP)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUT)
file mkdir $output
set_thread_count $::env(THREADS)

# Read the routed level as sign-off reads it
# One corner a session, and the parasitics before the constraints, so that
# each port budget finds the same reference register as sign-off at this
# corner. The register nearest the mean arrival differs between corners, and
# a lane SDC written at SS read 1.3 ps more setup slack at FF than the
# project SDC, so every corner gets its own SDC.
set database $::env(HANDOFF_DB)
set spef $::env(HANDOFF_SPEF)
set project_sdc $::env(HANDOFF_SDC)
require_inputs $database $spef $project_sdc
read_libraries $::env(HANDOFF_LIBS)
puts "write_sdc: reading $database and $spef at $corner"
read_db $database
read_spef $spef
set ::clock_tree_built 1
puts "write_sdc: reading $project_sdc"
read_sdc $project_sdc

# Write the constraints as plain commands
# write_sdc gives every budget as a number against its reference register.
set name $output/${design}_$corner.$mode
set sdc $name.sdc
set written $name.written.sdc
write_sdc -no_timestamp -digits 4 $written

# Put a title and the units ahead of the written commands
set input [open $written r]
set text [read $input]
close $input
file delete $written
set file [open $sdc w]
puts $file "# $design constraints, $mode mode at $corner, port budgets resolved on the routed layout"
puts $file "set_units -time ps -capacitance fF"
puts -nonewline $file $text
close $file
puts "write_sdc: wrote $sdc"

# Find the clock that each port is timed against
# A clock source is "clock", a port whose paths are bounded by set_max_delay
# alone is "async", and one that case analysis or a tie cell holds, or an
# input that nothing reads (the AXI address's byte offset), is "none".
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
proc port_clock {port} {
    global clock_sources
    set name [get_full_name $port]
    if {$name in $clock_sources} {
        return clock
    }
    if {[get_property $port direction] eq "input"} {
        set side -from
        set property startpoint_clock
    } else {
        set side -to
        set property endpoint_clock
    }
    set bounded 0
    foreach kind {max min} {
        foreach end [find_timing_paths $side $port -path_delay $kind -group_path_count 1] {
            if {[$end is_path_delay]} {
                set bounded 1
                continue
            }
            set clock [get_property $end $property]
            if {$clock ne "" && $clock ne "NULL"} {
                return [get_name $clock]
            }
        }
    }
    if {$bounded} {
        return async
    }
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        return none
    }
    if {$side eq "-from" && [llength [get_fanout -from $port -flat -pin_levels 1]] <= 1} {
        return none
    }
    return untimed
}

set ports $name.ports
set file [open $ports w]
puts $file "# port clock in $mode"
set counts {}
foreach port [lsort -dictionary -unique [lmap port [get_ports *] {get_full_name $port}]] {
    set class [port_clock [get_ports $port]]
    puts $file "$port $class"
    dict incr counts [expr {$class in {clock async none untimed} ? $class : "timed"}]
}
close $file
puts "write_sdc: wrote $ports ($counts)"

# Every port must have a clock of the functional mode for the pin list
# In shift, inputs that reach only the deselected D pins are left untimed.
if {$mode eq "func"} {
    limit [expr {![dict exists $counts untimed]}] "every port of $design is timed, a clock or held in $mode"
} else {
    limit [expr {[dict exists $counts timed]}] "ports of $design are timed in $mode"
}

# Keep the project SDC's figures for the check of the written one
# The parasitics are read again after the loads, which OpenSTA otherwise
# times wrongly in a session of its own.
read_spef $spef
set figures [timing_figures]
set file [open $name.figures w]
dict for {key value} $figures {
    puts $file "$key $value"
    puts "write_sdc: $key $value"
}
close $file
limit [expr {[dict get $figures setup_endpoints] > 0}] \
    "$project_sdc times [dict get $figures setup_endpoints] setup endpoints at $corner"
finish
