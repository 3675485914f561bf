# Layout picture

read_db $::env(IMAGE_INPUT)

# Fill in the settings that only some pictures give
foreach {name value} {IMAGE_CLOCKS {} IMAGE_PINS false IMAGE_FILL true IMAGE_RESOLUTION 0.125} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}

# Trace each clock in IMAGE_CLOCKS from its pin
# The walk passes every cell whose output drives a clock net and stops at the
# register clock pins.
set block [ord::get_db_block]
set tree_insts {}
set tree_nets [dict create]
foreach clock_pin $::env(IMAGE_CLOCKS) {
    set queue [list [[$block findBTerm $clock_pin] getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $tree_nets [$net getName]]} {
            continue
        }
        dict set tree_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            foreach output [$inst getITerms] {
                set output_net [$output getNet]
                if {[$output isOutputSignal] && $output_net ne "NULL" && [$output_net getSigType] eq "CLOCK"} {
                    lappend tree_insts [$inst getName]
                    lappend queue $output_net
                }
            }
        }
    }
    puts "image: clock tree of $clock_pin traced"
}
set tree_insts [lsort -unique $tree_insts]
if {[llength $::env(IMAGE_CLOCKS)] > 0} {
    puts "image: [llength $tree_insts] cells and [dict size $tree_nets] nets in the clock trees"
}

# Draw the picture in a GUI session of its own
# Display controls and highlights only work inside the GUI, which gui::show
# starts, runs these commands in and closes again.
set picture {
    # Show cells and pins, with wires when IMAGE_ROUTING is true
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible $::env(IMAGE_FILL)
    gui::set_display_controls "Shape Types/Routing/*" visible $::env(IMAGE_ROUTING)
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit

    # Mark the signal pins
    # The markers need their nets and the pin names shown, and they stand
    # outside the die, so the picture takes a margin of 4 um around it.
    set area {}
    if {$::env(IMAGE_PINS)} {
        gui::set_display_controls "Nets/*" visible true
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
        gui::set_display_controls "Shape Types/Pins" visible true
        gui::set_display_controls "Shape Types/Pin Names" visible true
        set die [$block getDieArea]
        set micron [expr {double([$block getDbUnitsPerMicron])}]
        set area [list [expr {[$die xMin] / $micron - 4}] [expr {[$die yMin] / $micron - 4}] \
            [expr {[$die xMax] / $micron + 4}] [expr {[$die yMax] / $micron + 4}]]
    }

    # Highlight each unit in its own colour
    set group 0
    foreach pattern $::env(IMAGE_GROUPS) {
        select -name $pattern -type Inst -highlight $group
        incr group
    }

    # Highlight the clock trees in the next colour
    foreach name $tree_insts {
        gui::highlight_inst $name $group
    }
    foreach name [dict keys $tree_nets] {
        gui::highlight_net $name $group
    }

    # Write it at 8 pixels a micron unless IMAGE_RESOLUTION says otherwise
    if {$area ne {}} {
        save_image -resolution $::env(IMAGE_RESOLUTION) -area $area $::env(IMAGE_OUTPUT)
    } else {
        save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_OUTPUT)
    }
}
gui::show $picture false
if {![file exists $::env(IMAGE_OUTPUT)]} {
    error "image: $::env(IMAGE_OUTPUT) was not written"
}
puts "image: wrote $::env(IMAGE_OUTPUT)"
