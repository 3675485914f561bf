# Lane floorplan

set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set design_top bfe_lane
set design_input $build/1_synth.v
source [file join [file dirname [info script]] .. common.tcl]
set block [ord::get_db_block]

# Size the outline
# The lanes stand in a row at a 50 um pitch, so the width is fixed at 45 um.
# The height puts the placed lane at 58% of the core with its scan
# flip-flops, SI ties and scan_en tree: about 3,420 um2 placed with taps,
# which is 59.8% of a 136 um outline's core and 58.0% of a 140 um one.
set die_width 45.0
set die_height 140.0
set core_margin 1.08
puts "floorplan: outline $die_width x $die_height um"
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# Make routing tracks
# Offsets and pitches as the kit's make_tracks.tcl sets them.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064

# Limit signal routing to M5
set_routing_layers -signal M2-M5 -clock M4-M5

# Order the pins
# Buses run from bit 0 at the west. The core_clk pin stands between the weight
# inputs and the commands, and rx_clk at the middle of rx_data.
proc bus_bits {pattern} {
    set bits {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        set index 0
        regexp {\[([0-9]+)\]$} $name -> index
        lappend bits [list $index $name]
    }
    if {![llength $bits]} {
        error "floorplan: no port matches $pattern"
    }
    set names {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend names [lindex $bit 1]
    }
    return $names
}

set north [concat \
    [bus_bits scan_clk] [bus_bits test_mode] [bus_bits scan_en] \
    [bus_bits scan_in*] [bus_bits scan_out*] {} \
    [bus_bits weight_data*] {} \
    [bus_bits core_clk] [bus_bits core_reset] \
    [bus_bits cmd_read] [bus_bits cmd_tagged] [bus_bits cmd_flush] {} \
    [bus_bits status_up] [bus_bits status_locked] [bus_bits status_words*] \
    [bus_bits status_sos] [bus_bits status_flushing] [bus_bits status_overflow] \
    [bus_bits status_underflow] {} \
    [bus_bits psum_valid] [bus_bits psum_data*]]
set rx_data [bus_bits rx_data*]
set half [expr {[llength $rx_data] / 2}]
set south [concat [lrange $rx_data 0 [expr {$half - 1}]] {} \
    [bus_bits rx_clk] [bus_bits rx_rst_n] {} [lrange $rx_data $half end]]

# Check that every port has a place
set placed [lsearch -all -inline -not -exact [concat $north $south] {}]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[lsearch -exact $placed $name] < 0} {
        error "floorplan: port $name has no place on the north or south edge"
    }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
    error "floorplan: a port is listed twice"
}

# Find the free M5 tracks along an edge
# The M5 power straps (pitch 5.4 um, first pair 0.3 um into the core, 0.312 um
# wide) are left clear, so every pin leaves straight into the core on M5.
set track_pitch 0.048
set track_offset 0.012
set strap_pitch 5.4
set strap_start 0.2
set strap_end 0.712
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set free_tracks {}
set x [expr {$track_offset + $track_pitch * ceil(($core_left + 0.5 - $track_offset) / $track_pitch)}]
while {$x < $core_right - 0.5} {
    set phase [expr {fmod($x - $core_left, $strap_pitch)}]
    if {$phase < $strap_start || $phase > $strap_end} {
        lappend free_tracks $x
    }
    set x [expr {$x + $track_pitch}]
}

# Place each edge's pins on evenly spread free tracks
# An empty entry leaves one slot free between groups.
proc place_edge {pins tracks y} {
    set step [expr {double([llength $tracks] - 1) / ([llength $pins] - 1)}]
    set slot 0
    foreach pin $pins {
        set x [lindex $tracks [expr {int(round($slot * $step))}]]
        if {$pin ne {}} {
            place_pin -pin_name $pin -layer M5 -location [list $x $y] \
                -pin_size {0.024 0.24} -force_to_die_boundary
        }
        incr slot
    }
}
puts "floorplan: [llength $free_tracks] free M5 tracks on each edge"
place_edge $north $free_tracks [expr {$die_height - 0.12}]
place_edge $south $free_tracks 0.12

# Insert taps and end caps
# Taps stand every 25 um in each row, the kit's spacing.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# Split tie cells so that each load has its own
foreach tie [list $::env(TIEHI_CELL) $::env(TIELO_CELL)] {
    lassign $tie cell pin
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$pin
}

# Swap in the scan flip-flops
# This comes after the tie split, which would give every scan input a tie of
# its own.
source [file join [file dirname [info script]] .. scan_replace.tcl]

# Report the floorplan
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
    }
}
set file [open $reports/2_floorplan.txt w]
puts $file [format "die_um %.3f %.3f" $die_width $die_height]
puts $file [format "core_um %.3f %.3f %.3f %.3f" $core_left [ord::dbu_to_microns [$core yMin]] $core_right [ord::dbu_to_microns [$core yMax]]]
puts $file [format "core_area_um2 %.1f" $core_area]
puts $file [format "rows %d" [llength [$block getRows]]]
puts $file [format "taps %d" $taps]
puts $file [format "pins_north %d" [llength [lsearch -all -inline -not -exact $north {}]]]
puts $file [format "pins_south %d" [llength [lsearch -all -inline -not -exact $south {}]]]
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
close $file
puts "floorplan: [format {%.1f%% of the core used before placement} [expr {100.0 * $cell_area / $core_area}]]"

write_db $build/2_floorplan.odb
puts "floorplan: wrote $build/2_floorplan.odb"
