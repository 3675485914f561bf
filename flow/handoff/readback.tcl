# Read-back of the hand-off views

set handoff_name readback
source [file join [file dirname [info script]] common.tcl]
set view $::env(READBACK_VIEW)
set corner $::env(READBACK_CORNER)
set handoff $::env(READBACK_DIR)
if {$view ni {wrapper bfe_lane tourmaline_bfe} || $corner ni {SS FF}} {
    error "readback: unknown view '$view' or corner '$corner'"
}
puts "readback: $view at $corner from $handoff"
set_thread_count $::env(THREADS)

# Read the physical views as a chip would
# The abstracts come from the hand-off folder, the lane's wherever a lane is
# a block and the top's around the top's own block.
set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SRAM_LEFS)]
if {$view ne "bfe_lane"} {
    lappend lefs $handoff/bfe_lane/bfe_lane.lef
}
if {$view eq "wrapper"} {
    lappend lefs $handoff/tourmaline_bfe/tourmaline_bfe.lef
}
require_inputs {*}$lefs
foreach lef $lefs {
    read_lef $lef
}

# Read the timing views of the corner
# The SRAMs have a typical view only, which stands in at both corners.
set lane_lib $handoff/bfe_lane/bfe_lane_$corner.lib
set top_lib $handoff/tourmaline_bfe/tourmaline_bfe_$corner.lib
if {[info exists ::env(READBACK_TOP_LIB)] && $::env(READBACK_TOP_LIB) ne ""} {
    set top_lib $::env(READBACK_TOP_LIB)
}
set libraries [concat $::env(${corner}_LIBS) $::env(SRAM_LIBS)]
if {$view ne "bfe_lane"} {
    lappend libraries $lane_lib
}
if {$view eq "wrapper"} {
    lappend libraries $top_lib
}
read_libraries $libraries
puts "readback: [llength $lefs] LEF and [llength $libraries] Liberty files read"

# Check that every cell with pins has a timing view
proc check_cells {} {
    set boxes {}
    foreach cell [get_cells -hierarchical *] {
        if {[llength [get_lib_cells -quiet -of_objects $cell]]} continue
        if {[llength [get_pins -quiet -of_objects $cell]]} {
            lappend boxes [get_full_name $cell]
        }
    }
    limit [expr {![llength $boxes]}] "every instance is linked to a timing view ([llength $boxes] without)"
    foreach name [lrange $boxes 0 9] {
        puts "     $name"
    }
}

# Check that a block's LEF and Liberty views have the same pins
proc check_block_pins {name} {
    set master [[ord::get_db] findMaster $name]
    set cell [get_lib_cells -quiet */$name]
    if {$master eq "NULL" || ![llength $cell]} {
        limit 0 "$name has a LEF macro and a Liberty cell"
        return
    }
    set lef_pins [lmap mterm [$master getMTerms] {$mterm getName}]
    set liberty_pins {}
    set ports [[lindex $cell 0] liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend liberty_pins [get_name [$members next]]
            }
            $members finish
        } else {
            lappend liberty_pins [get_name $port]
        }
    }
    $ports finish
    set lef_only {}
    foreach pin $lef_pins {
        if {$pin ni $liberty_pins} {
            lappend lef_only $pin
        }
    }
    set liberty_only {}
    foreach pin $liberty_pins {
        if {$pin ni $lef_pins} {
            lappend liberty_only $pin
        }
    }
    limit [expr {![llength $lef_only] && ![llength $liberty_only]}] \
        "$name has the same [llength $lef_pins] pins in LEF and Liberty ([llength $lef_only] only in LEF, [llength $liberty_only] only in Liberty)"
    foreach pin [lrange [concat $lef_only $liberty_only] 0 9] {
        puts "     $pin"
    }
}

# Read the pin list of the top
# Each line gives pin, direction, edge, layer, x, y and the pin's clock.
proc read_pins {path} {
    require_inputs $path
    set pins {}
    set file [open $path r]
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 7} {
            limit 0 "pin list line has seven columns: $line"
            continue
        }
        dict set pins [lindex $line 0] [list [lindex $line 1] [lindex $line 6]]
    }
    close $file
    return $pins
}

if {$view eq "wrapper"} {
    # Link the chip wrapper around the top's block
    set netlist $::env(READBACK_WRAPPER)
    set constraints $::env(READBACK_WRAPPER_SDC)
    require_inputs $netlist $constraints
    read_verilog $netlist
    link_design chip_wrapper
    check_block_pins bfe_lane
    check_block_pins tourmaline_bfe
    check_cells
    set block [get_cells -quiet -filter "ref_name == tourmaline_bfe" *]
    limit [expr {[llength $block] == 1}] "the wrapper holds one tourmaline_bfe ([llength $block])"
    if {[llength $block] != 1} {
        finish
    }
    read_sdc $constraints

    # Every timed pin of the top needs its arcs in the Liberty view
    # An input needs a setup and a hold check against a clock pin, an output
    # a clock-to-output arc. Clock, reset and constant pins are left out. An
    # input whose setup paths the top's functional SDC declares false (the
    # scan inputs) has no setup arc in the view, so a hold check serves.
    set pins [read_pins $handoff/tourmaline_bfe/tourmaline_bfe.pins]
    set top_sdc $handoff/tourmaline_bfe/tourmaline_bfe_$corner.func.sdc
    require_inputs $top_sdc
    set file [open $top_sdc r]
    set text [read $file]
    close $file
    regsub -all {\\\n} $text " " text
    set setup_false {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s*set_false_path\M} $line] || ![regexp -- {-setup\M} $line]
                || [regexp -- {-hold\M|-to\M|-through\M} $line]} continue
        foreach {whole braced bare} [regexp -all -inline {get_ports (?:\{([^\}]+)\}|([^\]\s]+))} $line] {
            lappend setup_false {*}$braced {*}$bare
        }
    }
    set checks {}
    foreach edge [concat {*}[get_timing_edges -of_objects $block]] {
        dict lappend checks [get_property [$edge to_pin] lib_pin_name] [$edge role]
    }
    set timed 0
    set lacking {}
    dict for {pin entry} $pins {
        lassign $entry direction clock
        if {$clock in {clock async none}} continue
        incr timed
        set types [expr {[dict exists $checks $pin] ? [dict get $checks $pin] : {}}]
        set hold_only 0
        foreach name $setup_false {
            if {$name eq $pin || ([string first * $name] >= 0 && [string match $name $pin])} {
                set hold_only 1
            }
        }
        if {$direction eq "input" && $hold_only} {
            set complete [expr {"hold" in $types}]
        } elseif {$direction eq "input"} {
            set complete [expr {"setup" in $types && "hold" in $types}]
        } else {
            set complete [expr {"Reg Clk to Q" in $types}]
        }
        if {!$complete} {
            lappend lacking "$pin ($direction, $clock: $types)"
        }
    }
    limit [expr {$timed > 0 && ![llength $lacking]}] \
        "each of the top's $timed timed pins has its arcs in [file tail $top_lib] ([llength $lacking] without)"
    foreach text [lrange $lacking 0 9] {
        puts "     $text"
    }

    # Time the wrapper's registers through the top's arcs
    set connected 0
    foreach pin [get_pins -of_objects $block] {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || $net eq "NULL" || [get_property $pin is_clock]} continue
        if {[llength [get_pins -quiet -of_objects $net]] < 2} continue
        set port [get_property $pin lib_pin_name]
        set side [expr {[get_property $pin direction] eq "input" ? "-to" : "-through"}]
        incr connected
        foreach kind {max min} check {setup hold} {
            set paths [find_timing_paths $side $pin -path_delay $kind -group_path_count 1]
            if {![llength $paths]} {
                limit 0 "$check path through $port at $corner"
                continue
            }
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            if {[finite $slack]} {
                set slack [format %.1f $slack]
            }
            limit [finite $slack] [format "%s slack %s ps at %s from %s through %s to %s" $check $slack $corner \
                [get_full_name [get_property $path startpoint]] $port [get_full_name [get_property $path endpoint]]]
        }
    }
    limit [expr {$connected >= 4}] "the wrapper times $connected of the top's pins (at least 4)"
    finish
}

# Link the level's own netlist with its parasitics and stand-alone SDC
set mode $::env(READBACK_MODE)
set netlist $handoff/$view/$view.v
set spef $handoff/$view/${view}_$corner.spef
set sdc $handoff/$view/${view}_$corner.$mode.sdc
require_inputs $netlist $spef $sdc
read_verilog $netlist
link_design $view
check_cells
if {$view eq "tourmaline_bfe"} {
    check_block_pins bfe_lane
    set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == bfe_lane" *] {get_full_name $cell}]]
    limit [expr {[llength $lanes] == 8}] "the top holds eight bfe_lane blocks ([llength $lanes])"
}
puts "readback: reading $sdc and $spef"
read_sdc $sdc
read_spef $spef

# Judge the timing against the routed database's
# The figures were taken from the database with the same SDC, so the
# netlist and SPEF must reproduce them.
set figures [timing_figures]
dict for {key value} $figures {
    puts [format "readback: %s %s" $key $value]
}
set figures_file $::env(READBACK_FIGURES)
require_inputs $figures_file
set file [open $figures_file r]
set database [dict create {*}[read $file]]
close $file
foreach key {setup_wns_ps hold_wns_ps} {
    set was [dict get $database $key]
    set now [dict get $figures $key]
    limit [expr {[finite $now] && abs($now - $was) <= 0.1}] \
        [format "%s %s %.2f ps in %s at %s, %.2f on the database (within 0.1)" $view $key $now $mode $corner $was]
}
foreach key {setup_endpoints hold_endpoints} {
    set was [dict get $database $key]
    set now [dict get $figures $key]
    limit [expr {$now == $was}] "$view $key $now in $mode at $corner, $was on the database"
}
set allowed $::env(READBACK_UNCONSTRAINED)
set unconstrained [dict get $figures unconstrained_endpoints]
limit [expr {$unconstrained <= $allowed}] "$view has $unconstrained unconstrained endpoints in $mode at $corner (at most $allowed)"
finish
