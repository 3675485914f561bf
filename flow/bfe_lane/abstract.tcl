# Lane abstract views

set source_db $::env(ABSTRACT_SOURCE)
set corner $::env(ABSTRACT_CORNER)
set views $::env(VIEWS_DIR)
set lane_sdc $::env(LANE_SDC)
file mkdir $views

# Read the lane database
puts "abstract: reading $source_db for corner $corner"
read_db $source_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Read one corner only
# With several corners loaded, write_timing_model gives the fast view the slow
# clock-to-output, which hides hold misses at the top.
set libraries $::env(CORNER_LIBS)
foreach library $libraries {
    read_liberty $library
}

# Read the functional constraints without driving cells
# write_timing_model adds the driving cell of the clock port into every arc,
# which would count twice at the top, so those lines are dropped. Derates and
# uncertainty are dropped too, because the top applies its own to the view's
# arcs.
set model_sdc $views/bfe_lane.abstract.sdc
set input [open $lane_sdc r]
set output [open $model_sdc w]
set dropped 0
foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*(set_driving_cell|set_timing_derate|set_clock_uncertainty)\M} $line]} {
        incr dropped
        continue
    }
    puts $output $line
}
close $input
close $output
puts "abstract: $lane_sdc read with $dropped lines dropped"
read_sdc $model_sdc
if {[llength [all_clocks]] == 0} {
    error "abstract: $lane_sdc defines no clock"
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

# Write the timing model
set liberty $views/bfe_lane_$corner.lib
write_timing_model -library_name bfe_lane_$corner -cell_name bfe_lane $liberty
puts "abstract: wrote $liberty"

# Write the physical abstract once
if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF)} {
    # Block every lane layer up to the supply pins before the lane is routed,
    # so that the top never routes through the lane on M1 to M6.
    set die [$block getDieArea]
    foreach name {M1 M2 M3 M4 M5 M6} {
        set layer [$tech findLayer $name]
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    set lef $views/bfe_lane.lef
    write_abstract_lef -bloat_occupied_layers $lef
    puts "abstract: wrote $lef"
}
