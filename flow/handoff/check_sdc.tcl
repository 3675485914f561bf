# Stand-alone constraints check

set handoff_name check_sdc
source [file join [file dirname [info script]] common.tcl]
set corner $::env(CHECK_CORNER)
set figures_file $::env(CHECK_FIGURES)
set_thread_count $::env(THREADS)

# Commands that a stand-alone SDC may hold
set sdc_commands {
    create_clock create_generated_clock current_design group_path set_case_analysis
    set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
    set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
    set_drive set_driving_cell set_false_path set_fanout_load set_ideal_network
    set_input_delay set_input_transition set_load set_logic_dc set_logic_one
    set_logic_zero set_max_capacitance set_max_delay set_max_fanout
    set_max_time_borrow set_max_transition set_min_delay set_min_pulse_width
    set_multicycle_path set_output_delay set_port_fanout_number
    set_propagated_clock set_sense set_timing_derate set_units
}
set object_commands {
    all_clocks all_inputs all_outputs all_registers get_cells get_clocks
    get_lib_cells get_lib_pins get_nets get_pins get_ports list
}

# Judge the text of a written SDC
# Every command must be an SDC command on objects of the design, with no
# sourced file and no path into the file system.
proc check_text {sdc} {
    global sdc_commands object_commands
    set input [open $sdc r]
    set lines [split [read $input] "\n"]
    close $input
    set commands {}
    set buffer ""
    set first 0
    set number 0
    foreach line $lines {
        incr number
        if {$buffer eq ""} {
            set first $number
        }
        append buffer $line "\n"
        if {[string match {*\\} $line] || ![info complete $buffer]} {
            continue
        }
        lappend commands [list $first [string trim $buffer]]
        set buffer ""
    }
    limit [expr {[string trim $buffer] eq ""}] "$sdc ends on a complete command"

    set sourced {}
    set foreign {}
    set paths {}
    set count 0
    foreach entry $commands {
        lassign $entry number command
        if {$command eq "" || [string index $command 0] eq "#"} continue
        incr count
        regexp {^(\S+)} $command -> name
        if {$name eq "source"} {
            lappend sourced "line $number: $command"
        } elseif {$name ni $sdc_commands} {
            lappend foreign "line $number: $name"
        }
        set bare $command
        while {[regsub -all {\{[^{}]*\}} $bare {} bare]} {}
        foreach {match inner} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
            if {$inner ni $object_commands} {
                lappend foreign "line $number: \[$inner"
            }
        }
        if {[regexp {(^|[\s\{\"\[])(/|~)} $command] || [string first ../ $command] >= 0} {
            lappend paths "line $number: [string range $command 0 79]"
        }
    }
    limit [expr {$count > 0}] "$sdc holds $count commands"
    limit [expr {![llength $sourced]}] "$sdc sources no file ([llength $sourced] source commands)"
    foreach text [lrange $sourced 0 4] {
        puts "     $text"
    }
    limit [expr {![llength $foreign]}] "$sdc holds only SDC and object commands ([llength $foreign] others)"
    foreach text [lrange $foreign 0 4] {
        puts "     $text"
    }
    limit [expr {![llength $paths]}] "$sdc names no path outside the repository ([llength $paths] lines)"
    foreach text [lrange $paths 0 4] {
        puts "     $text"
    }
}

# Read the routed level
set database $::env(HANDOFF_DB)
set spef $::env(HANDOFF_SPEF)
set sdc $::env(CHECK_SDC)
set reference $::env(CHECK_REFERENCE)
require_inputs $database $spef $sdc $reference
check_text $sdc
read_libraries $::env(HANDOFF_LIBS)
puts "check_sdc: reading $database and $spef at $corner"
read_db $database
read_spef $spef

# Time the written constraints as the project SDC was timed
puts "check_sdc: reading $sdc"
read_sdc $sdc
read_spef $spef
set figures [timing_figures]
set file [open $figures_file w]
dict for {key value} $figures {
    puts $file "$key $value"
    puts "check_sdc: $key $value"
}
close $file

# Compare with the project SDC's figures on the same database
set file [open $reference r]
set original [dict create {*}[read $file]]
close $file
foreach key {setup_wns_ps hold_wns_ps} {
    set was [dict get $original $key]
    set now [dict get $figures $key]
    limit [expr {abs($now - $was) <= 0.1}] [format "%s %.2f against %.2f of the project SDC at %s (within 0.1)" \
        $key $now $was $corner]
}
foreach key {setup_endpoints hold_endpoints} {
    set was [dict get $original $key]
    set now [dict get $figures $key]
    limit [expr {$now == $was}] "$key $now against $was of the project SDC at $corner"
}
finish
