# Abstract views

set source_db $::env(ABSTRACT_SOURCE)
set corner $::env(ABSTRACT_CORNER)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_TOP)
set design_sdc $::env(ABSTRACT_SDC)
file mkdir $views

# Read the database
puts "abstract: reading $source_db for corner $corner"
read_db $source_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Read one corner only
# With several corners loaded, write_timing_model gives the fast view the slow
# clock-to-output, which hides hold misses at the top.
foreach library [concat $::env(CORNER_LIBS) $::env(MACRO_CORNER_LIBS)] {
    read_liberty $library
}

# Stand-in for a clock generated on an inner pin
# write_timing_model makes arcs only against clocks defined on ports, so it
# leaves out every path of a clock generated inside the block (axi_clk at its
# clock gate). The view session therefore defines such a clock on its master's
# port, with the generated period and edges, and its registers are timed from
# that port through the real gate and tree. The master is stopped at the gate's
# output and the stand-in on every other branch on the way there, so that each
# register keeps one clock. A clock generated on a port stays as written.
set stand_ins {}
proc generated_clock_stand_in {args} {
    set target [lindex $args end]
    if {[llength [get_ports -quiet [get_full_name $target]]]} {
        create_generated_clock {*}$args
        return
    }
    foreach {key value} [lrange $args 0 end-1] {
        if {$key ni {-name -source -edges}} {
            error "abstract: no stand-in for create_generated_clock $key"
        }
        set option($key) $value
    }
    set name $option(-name)
    set port [get_ports -quiet [get_full_name $option(-source)]]
    if {![llength $port]} {
        error "abstract: $name is generated from [get_full_name $option(-source)], which is not a port"
    }
    set master {}
    foreach clock [all_clocks] {
        if {[get_full_name $port] in [lmap source [get_property $clock sources] {get_full_name $source}]} {
            lappend master $clock
        }
    }
    if {[llength $master] != 1} {
        error "abstract: $name needs one clock on [get_full_name $port], found [llength $master]"
    }

    # Place the edges on the master's waveform
    set master_period [get_property $master period]
    set master_edges [lmap time [$master waveform] {sta::time_sta_ui $time}]
    set times {}
    foreach edge $option(-edges) {
        set cycle [expr {($edge - 1) / 2}]
        lappend times [expr {[lindex $master_edges [expr {($edge - 1) % 2}]] + $cycle * $master_period}]
    }
    lassign $times rise fall next_rise
    set period [expr {$next_rise - $rise}]
    create_clock -name $name -period $period -waveform [list $rise $fall] -add $port
    dict set ::stand_ins $name $args

    # Find the pins between the port and the gate output
    set from_port {}
    foreach pin [get_fanout -from $port -flat] {
        dict set from_port [get_full_name $pin] 1
    }
    set path {}
    foreach pin [concat [get_fanin -to $target -flat] $target] {
        if {[dict exists $from_port [get_full_name $pin]]} {
            dict set path [get_full_name $pin] $pin
        }
    }

    # Stop each clock where the other one runs
    set_sense -type clock -stop_propagation -clocks $master $target
    set branches {}
    dict for {pin_name pin} $path {
        if {$pin_name eq [get_full_name $target]} continue
        foreach load [get_fanout -from $pin -pin_levels 1 -flat] {
            if {![dict exists $path [get_full_name $load]]} {
                lappend branches $load
            }
        }
    }
    if {[llength $branches]} {
        set_sense -type clock -stop_propagation -clocks [get_clocks $name] $branches
    }
    puts [format "abstract: %s stands in on %s with period %.1f, through %d pins to %s, stopped on %d other branches" \
        $name [get_full_name $port] $period [dict size $path] [get_full_name $target] [llength $branches]]
}

# Read the functional constraints without driving cells
# write_timing_model adds the driving cell of the clock port into every arc,
# which would count twice at the top, so those lines are dropped. Derates and
# uncertainty are dropped too, because the top applies its own to the view's
# arcs. Each generated clock goes through the stand-in above.
set model_sdc $views/$design.abstract.sdc
set input [open $design_sdc r]
set output [open $model_sdc w]
set dropped 0
set generated 0
set derates {}
foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*set_timing_derate\M} $line]} {
        lappend derates $line
    }
    if {[regexp {^\s*(set_driving_cell|set_timing_derate|set_clock_uncertainty)\M} $line]} {
        incr dropped
        continue
    }
    if {[regsub {^(\s*)create_generated_clock\M} $line {\1generated_clock_stand_in} line]} {
        incr generated
    }
    puts $output $line
}
close $input
close $output
puts "abstract: $design_sdc read with $dropped lines dropped and $generated generated clocks replaced"
read_sdc $model_sdc
if {[llength [all_clocks]] == 0} {
    error "abstract: $design_sdc defines no clock"
}

# Set wire parasitics by stage
# Layer values from the kit's setRC.tcl, its correlation with extraction.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock -layer M5
set placed 1
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        set placed 0
        break
    }
}
set clock_tree 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [string match clknet* [$net getName]]} {
        set clock_tree 1
        break
    }
}
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
    puts "abstract: parasitics from $::env(ABSTRACT_SPEF)"
    read_spef $::env(ABSTRACT_SPEF)
} elseif {$placed} {
    puts "abstract: placed database, wire parasitics from placement"
    estimate_parasitics -placement
}
if {$clock_tree} {
    puts "abstract: clock tree built, clocks propagated"
    set_propagated_clock [all_clocks]
}

# Keep source latency out of the model
set_clock_latency -source 0 [all_clocks]

# Give the clock ports the slew that the level above delivers
# The model's arcs are scalars taken at the ports' slews, and an ideal edge
# at the clock port read the inner registers 3.7 ps early at FF.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports {*}[get_ports -quiet [get_full_name $source]]
    }
}
set_input_transition $::env(ABSTRACT_CLOCK_SLEW_PS) $clock_ports
puts "abstract: clock ports at $::env(ABSTRACT_CLOCK_SLEW_PS) ps slew"

# Time each input's checks without derates
proc input_slacks {kind} {
    set slacks {}
    foreach port [get_ports * -filter "direction == input"] {
        set paths [find_timing_paths -from $port -path_delay $kind -group_path_count 1]
        if {[llength $paths]} {
            dict set slacks [get_name $port] [get_property [lindex $paths 0] slack]
        }
    }
    return $slacks
}
set plain_hold [input_slacks min]
set plain_setup [input_slacks max]

# Write the timing model
set model $views/${design}_$corner.model.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# Time the inputs again with the derates
# write_timing_model leaves the derates out of every arc. The level above
# derates the model's delay arcs but never its check arcs, so the inner clock
# and data paths behind each input lost their 5% (7 to 8 ps at FF on the
# weight inputs). Each input's setup and hold checks take the difference.
foreach line $derates {
    eval $line
}
set shifts {}
set largest 0.0
foreach {check plain kind} [list hold_rising $plain_hold min setup_rising $plain_setup max] {
    set derated [input_slacks $kind]
    dict for {port slack} $plain {
        if {![dict exists $derated $port]} {
            error "abstract: $port has a $kind path without derates only"
        }
        set shift [expr {max(0.0, $slack - [dict get $derated $port])}]
        dict set shifts $port $check $shift
        set largest [expr {max($largest, $shift)}]
    }
}
puts [format "abstract: derates move %d inputs' checks by up to %.2f ps" [dict size $shifts] $largest]

# Give the stand-ins' ports back their clock tree paths
# write_timing_model writes a clock port's insertion delay only while one clock
# is defined on the port, so the port that a stand-in shares lost it. A second
# model, with each generated clock defined again as written, has those paths,
# and its pin groups replace the first model's.
proc pin_group {text name} {
    set start [string first "pin(\"$name\")" $text]
    if {$start < 0} {
        error "abstract: no pin $name in the timing model"
    }
    set depth 0
    for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
        switch -- [string index $text $end] {
            "\{" {incr depth}
            "\}" {if {[incr depth -1] == 0} break}
        }
    }
    return [list $start $end]
}
if {[dict size $stand_ins]} {
    set shared {}
    dict for {name arguments} $stand_ins {
        lappend shared {*}[lmap source [get_property [get_clocks $name] sources] {get_full_name $source}]
        delete_clock [get_clocks $name]
        create_generated_clock {*}$arguments
    }
    set clock_tree_model $views/${design}_$corner.clock_tree.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $clock_tree_model
    set input [open $clock_tree_model r]
    set clock_tree_text [read $input]
    close $input
    set input [open $model r]
    set model_text [read $input]
    close $input
    foreach port [lsort -unique $shared] {
        set group [string range $clock_tree_text {*}[pin_group $clock_tree_text $port]]
        set model_text [string replace $model_text {*}[pin_group $model_text $port] $group]
    }
    set output [open $model w]
    puts -nonewline $output $model_text
    close $output
    file delete $clock_tree_model
    puts "abstract: clock tree paths of [lsort -unique $shared] taken from a model with [join [dict keys $stand_ins] {, }] generated as written"
}

# Inputs that get a slew limit of their own
# The ASAP7 Liberty's default limit of 320 ps applies to the view's inputs
# otherwise, while the block was closed with each input driven by a BUFx2 from
# its pin. A limit in the view lets the level above repair those nets like any
# other (the resizer and the timer read it), instead of finding them only once
# they are routed. Clock inputs, scan_clk among them, keep the default.
set limited {}
set clock_names [lmap port $clock_ports {get_name $port}]
if {[info exists ::env(ABSTRACT_INPUT_SLEW_LIMIT_PS)] && $::env(ABSTRACT_INPUT_SLEW_LIMIT_PS) ne ""} {
    foreach port [get_ports * -filter "direction == input"] {
        set name [get_name $port]
        if {$name in $clock_names || [string match *clk* $name]} continue
        dict set limited $name 1
    }
}

# Give the outputs their shortest clock-to-output delays
# write_timing_model writes each output's arc from the longest path, and its
# tables came out a further 5 ps above that (lane psum_data at FF: 180.3 ps
# in the table, 174.8 ps longest and 169.0 ps shortest path alone). At a
# corner whose view serves hold at the level above (ABSTRACT_SHORTEST_OUTPUTS
# = 1), the top then read the lanes' psum_data hold at +5.0 ps where flat
# timing of both netlists read -5.0 ps. Each clock-to-output table is moved
# down by the difference between its value and the shortest path's arrival
# at one of its loads, measured here without derates (the level above applies
# its own). A table that already lies below that arrival is left as written.
# Only edge arcs from clocks defined on ports are handled; any other arc to an
# output stops the view.
proc output_tables {text} {
    set tables {}
    set pin ""
    set related ""
    set type ""
    set table ""
    set index {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
            set pin $name
            set related ""
            set type ""
            set table ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> name]} {
            set related $name
        } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> name]} {
            set type $name
        } elseif {[regexp {^\s*(\w+)\(\w*\)\s*\{\s*$} $line -> name]} {
            set table $name
            set index {}
            if {$name eq "timing"} {
                set related ""
                set type ""
            }
        } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> list]} {
            set index [lmap value [split $list ","] {string trim $value}]
        } elseif {[regexp {^\s*values\("([^"]*)"\)} $line -> list] && $table in {cell_rise cell_fall}} {
            # A clock port's insertion delay has no related pin
            if {$type in {min_clock_tree_path max_clock_tree_path}} continue
            if {$pin eq "" || $related eq "" || $type eq ""} {
                error "abstract: a $table table outside a pin's timing group"
            }
            set values [lmap value [split $list ","] {string trim $value}]
            if {[llength $values] != [llength $index]} {
                error "abstract: $pin $table from $related is not a table over load alone"
            }
            dict set tables [list $pin $related $table] [list $type $index $values]
        }
    }
    return $tables
}
set output_shifts {}
set output_tables_measured 0
if {[info exists ::env(ABSTRACT_SHORTEST_OUTPUTS)] && $::env(ABSTRACT_SHORTEST_OUTPUTS)} {
    set input [open $model r]
    set tables [output_tables [read $input]]
    close $input
    unset_timing_derate
    set reference_load 5.76
    set moved 0
    set largest 0.0
    dict for {key table} $tables {
        lassign $key pin related kind
        lassign $table type index values
        set port [get_ports -quiet $pin]
        if {![llength $port] || [get_property $port direction] ne "output"} continue
        if {$type ni {rising_edge falling_edge}} {
            error "abstract: $pin has a $type arc from $related, which the shortest-output step does not handle"
        }
        set clocks {}
        foreach clock [all_clocks] {
            if {$related in [lmap source [get_property $clock sources] {get_full_name $source}]} {
                lappend clocks $clock
            }
        }
        if {![llength $clocks]} {
            error "abstract: no clock is defined on $related, the related pin of $pin"
        }
        # The table's load nearest the reference
        set point 0
        for {set i 1} {$i < [llength $index]} {incr i} {
            if {abs([lindex $index $i] - $reference_load) < abs([lindex $index $point] - $reference_load)} {
                set point $i
            }
        }
        set_load [lindex $index $point] $port
        set edge [expr {$kind eq "cell_rise" ? "-rise_to" : "-fall_to"}]
        set paths [find_timing_paths -from $clocks $edge $port -path_delay min -unconstrained -group_path_count 1]
        if {[llength $paths] != 1} {
            error "abstract: no shortest path from [lmap c $clocks {get_name $c}] to $pin ($kind)"
        }
        set arrival [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
        set shift [expr {min(0.0, $arrival - [lindex $values $point])}]
        dict set output_shifts $pin $related $kind $shift
        incr output_tables_measured
        if {$shift < 0.0} {
            incr moved
        }
        set largest [expr {min($largest, $shift)}]
    }
    if {![dict size $output_shifts]} {
        error "abstract: no clock-to-output table found in the model"
    }
    puts [format "abstract: %d of %d clock-to-output tables moved to the shortest path, by up to %.2f ps" \
        $moved [llength [dict keys $tables]] $largest]
}

# Add each input's shift to its check values
set liberty $views/${design}_$corner.lib
set input [open $model r]
set output [open $liberty w]
set port ""
set check ""
set related ""
set table ""
set shifted 0
set slew_limits 0
set output_tables_moved 0
foreach line [split [read $input] "\n"] {
    if {[regexp {^(\s*)pin\("?([^")]+)"?\)} $line -> indent name]} {
        set port $name
        set check ""
        set related ""
        set table ""
        if {[dict exists $limited $name]} {
            append line "\n$indent  max_transition : [format %.1f $::env(ABSTRACT_INPUT_SLEW_LIMIT_PS)];"
            incr slew_limits
        }
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> name]} {
        set related $name
    } elseif {[regexp {^\s*(\w+)\(\w*\)\s*\{\s*$} $line -> name]} {
        set table $name
        if {$name eq "timing"} {
            set related ""
        }
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
        set check $type
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head list tail]
            && $table in {cell_rise cell_fall} && [dict exists $output_shifts $port $related $table]} {
        set shift [dict get $output_shifts $port $related $table]
        set line "$head[join [lmap value [split $list ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]$tail"
        incr output_tables_moved
    } elseif {[regexp {^(\s*values\(")([-0-9.eE]+)("\);\s*)$} $line -> head value tail]
            && [dict exists $shifts $port $check]} {
        set line [format "%s%.5f%s" $head [expr {$value + [dict get $shifts $port $check]}] $tail]
        incr shifted
    } elseif {[regexp {^\s*values\(} $line] && $check in {hold_rising setup_rising}} {
        error "abstract: check table of $port is not a scalar: $line"
    }
    puts -nonewline $output "$line\n"
}
close $input
close $output
file delete $model
puts "abstract: wrote $liberty with $shifted check values shifted, $slew_limits input slew limits and $output_tables_moved clock-to-output tables checked against the shortest paths"
if {$output_tables_moved != $output_tables_measured} {
    error "abstract: $output_tables_measured clock-to-output tables measured, $output_tables_moved rewritten in $liberty"
}
if {$slew_limits != [dict size $limited]} {
    error "abstract: [dict size $limited] inputs to limit, $slew_limits pins found in $liberty"
}

# Write the physical abstract and the pin order once
if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF)} {
    # Block every layer up to the supply pins whole, so that the level above
    # never routes through the block below them.
    set die [$block getDieArea]
    foreach name $::env(ABSTRACT_BLOCKED_LAYERS) {
        set layer [$tech findLayer $name]
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    set lef $views/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef
    puts "abstract: wrote $lef"

    # List the signal pins by edge, from the south-west corner anticlockwise
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set bpins [$bterm getBPins]
        if {![llength $bpins]} {
            error "abstract: pin [$bterm getName] is not placed"
        }
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box yMin] == [$die yMin]} {
            set edge south
            set key [list 0 $x]
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
            set key [list 1 $y]
        } elseif {[$box yMax] == [$die yMax]} {
            set edge north
            set key [list 2 [expr {-$x}]]
        } elseif {[$box xMin] == [$die xMin]} {
            set edge west
            set key [list 3 [expr {-$y}]]
        } else {
            error "abstract: pin [$bterm getName] is not on the die edge"
        }
        lappend pins [list {*}$key [$bterm getName] [string tolower [$bterm getIoType]] $edge \
            [[$box getTechLayer] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    set file [open $views/$design.pins w]
    puts $file [format "# %-30s %-7s %-6s %-5s %10s %10s" pin direction edge layer x_um y_um]
    foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
        puts $file [format "%-32s %-7s %-6s %-5s %10.3f %10.3f" {*}[lrange $pin 2 end]]
    }
    close $file
    puts "abstract: wrote $views/$design.pins"
}
