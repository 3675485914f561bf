# Layout picture

read_db $::env(IMAGE_INPUT)

# Draw the picture in a GUI session of its own
# Display controls and highlights only work inside the GUI, which gui::show
# starts, runs these commands in and closes again.
set picture {
    # Show cells and pins, with wires when IMAGE_ROUTING is true
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible $::env(IMAGE_ROUTING)
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit

    # Highlight each unit in its own colour
    set group 0
    foreach pattern $::env(IMAGE_GROUPS) {
        select -name $pattern -type Inst -highlight $group
        incr group
    }

    # Write it at 8 pixels a micron
    save_image -resolution 0.125 $::env(IMAGE_OUTPUT)
}
gui::show $picture false
if {![file exists $::env(IMAGE_OUTPUT)]} {
    error "image: $::env(IMAGE_OUTPUT) was not written"
}
puts "image: wrote $::env(IMAGE_OUTPUT)"
