# Top clock trees

set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set design_top tourmaline_bfe
set design_input $build/4_place.odb
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. place_checks.tcl]
source [file join [file dirname [info script]] .. stage_reports.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
set block [ord::get_db_block]

# Read the lane views, one for each corner
foreach corner {SS FF} {
    read_liberty -corner $corner $::env(LANE_VIEWS)/bfe_lane_$corner.lib
}

# Read the constraints with ideal clocks
read_constraints $::env(SDC_FILE) $build/logs/5_cts_sdc_ideal.log

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "cts: [$inst getName] has no output"
}

proc only_instance {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "cts: [llength $found] instances match $pattern, one expected"
    }
    return [lindex $found 0]
}

# Move every load of a net onto another net
proc move_loads {from to} {
    foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $to
        }
    }
}

# Place a clock buffer on a new net
# The buffer's input joins the given net and its output drives a new clock
# net, which is returned. Detailed placement legalizes the buffer later.
proc clock_buffer {master name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "A"} {
            $iterm connect $input
        } elseif {$pin eq "Y"} {
            $iterm connect $output
        }
    }
    return $output
}

proc buffer_master {size} {
    set name BUF${size}_ASAP7_75t_$::env(CTS_FLAVOUR)
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "cts: no cell $name"
    }
    return $master
}

proc location_um {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Find the clock root by its RTL names
# The mux and the clock gate are instantiated cells, so their names survive
# synthesis and placement.
set mux [only_instance *u_core_mux*u_cell]
set gate [only_instance *u_axi_gate*u_cell]
set root_net [[output_pin $mux] getNet]
set axi_net [[output_pin $gate] getNet]

# Undo the copies of the root mux
# Placement repair sees ideal clock nets and may clone the mux or buffer its
# fanout. A copy has the mux's inputs exactly, and its loads go back to the
# mux, so that one tree starts there.
proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend nets [$iterm getNet]
        }
    }
    return [lsort $nets]
}
set mux_inputs [input_nets $mux]
set copies {}
foreach net $mux_inputs {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $mux && $inst ni $copies && [input_nets $inst] eq $mux_inputs} {
            lappend copies $inst
        }
    }
}
foreach inst $copies {
    set copy_net [[output_pin $inst] getNet]
    move_loads $copy_net $root_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $copy_net
}

# Take repair buffers off the clock nets
set removed 0
foreach net [list $root_net $axi_net] {
    set found 1
    while {$found} {
        set found 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set buffered [[output_pin $inst] getNet]
            move_loads $buffered $net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $buffered
            incr removed
            set found 1
        }
    }
}
$root_net setSigType CLOCK
$axi_net setSigType CLOCK
puts "cts: [llength $copies] copies of the root mux and $removed buffers taken off the clock nets"
puts "cts: root drives [llength [$root_net getITerms]] pins, axi_clk [llength [$axi_net getITerms]]"

# Drive the root from a buffer beside the mux
# The mux drove the gate, the lane trunk and the register root itself, with a
# 77 ps slew at SS on global routes. It now drives one BUFx16f beside it.
lassign [$mux getLocation] pin_x pin_y
set drive_master [buffer_master $::env(TRUNK_BUFFER)]
set drive [odb::dbInst_create $block $drive_master root_drive]
$drive setLocation [expr {$pin_x + [[$mux getMaster] getWidth]}] $pin_y
$drive setPlacementStatus PLACED
set driven_net [odb::dbNet_create $block root_drive_net]
$driven_net setSigType CLOCK
move_loads $root_net $driven_net
foreach iterm [$drive getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm connect $root_net
    } elseif {[$iterm isOutputSignal]} {
        $iterm connect $driven_net
    }
}
set mux_net $root_net
set root_net $driven_net
puts "cts: root driven by [$drive_master getName] beside the mux"

# Take the lane pins and the SRAM clock pins off the root
# The tree builder puts every macro on one macro tree, which clocked the
# lanes' pins 200 ps after the top's registers. The lanes and the SRAM write
# clocks get trunks of their own, and the SRAM read clocks are hung on the
# register tree after it is built.
set lane_pins {}
set write_pins {}
set read_pins {}
foreach net [list $root_net $axi_net] {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock]} continue
        if {[$master getName] eq "bfe_lane"} {
            lappend lane_pins $iterm
        } elseif {$net eq $axi_net} {
            lappend write_pins $iterm
        } else {
            lappend read_pins $iterm
        }
        $iterm disconnect
    }
}
if {[llength $lane_pins] != 8} {
    error "cts: [llength $lane_pins] lane clock pins on the root, 8 expected"
}
set gate_clock {}
foreach iterm [$root_net getITerms] {
    if {[$iterm getInst] eq $gate} {
        set gate_clock $iterm
    }
}
if {$gate_clock eq ""} {
    error "cts: the axi_clk gate is not on the core_clk root"
}
puts "cts: [llength $read_pins] SRAM read and [llength $write_pins] write clock pins taken off"

# Move the clock gate beside the root mux
# Placement leaves the gate by the AXI logic at the west end. From the centre
# the write trunk can reach the SRAMs within the axi_clk insertion limit. The
# gate's enable logic and the divider follow it, because the gate is clocked
# at the root, some 300 ps before the divider's register.
lassign [location_um [output_pin $drive]] mux_x mux_y
lassign [$mux getLocation] mux_left mux_bottom
$gate setLocation [expr {$mux_left - [[$gate getMaster] getWidth]}] $mux_bottom

# Move the gate's enable after it
# The enable's cone is walked back to the first register, and port buffers
# (test_mode) stay where they are.
proc enable_cone {net depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $depth == 0} {
        return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
        return [list $inst]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [llength [[$iterm getNet] getBTerms]]} {
            return {}
        }
    }
    set cone [list $inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend cone {*}[enable_cone [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return $cone
}
foreach iterm [$gate getITerms] {
    if {[[$iterm getMTerm] getName] eq "ENA"} {
        set enable_cells [enable_cone [$iterm getNet] 4]
    }
}
foreach inst $enable_cells {
    $inst setLocation $mux_left [expr {$mux_bottom - [[$inst getMaster] getHeight]}]
}
puts "cts: clock gate and [llength $enable_cells] cells of its enable moved beside the root mux"

# Size up the clock gate
# The RTL's ICGx2 gave axi_clk a slew of 93 ps at SS at the gate's output.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
if {$gate_master eq "NULL"} {
    error "cts: no cell $::env(CTS_GATE_CELL)"
}
$gate swapMaster $gate_master

# Clock routing rule for the trunks
# The hand-built trunks below get twice the default spacing on the clock
# layers (M4 to M7), as the tree builder gives its root nets, and global
# routing keeps them there, since they drive buffers only. The layers below
# carry only the trunks' pin access and keep the default width and spacing:
# with double spacing on M1 and M2 as well, T9's ECO routing could not bring
# the trunks back next to the rails (464 violations between lane_trunk,
# write_trunk or axi_register_root and VDD or VSS on M1 and M2). Every layer
# still gets a rule, since the parasitics estimate from global routes
# crashed on a rule without M2 and M3 (signal 11 in layerRC).
set tech [ord::get_db_tech]
set trunk_rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] < 1} continue
    set rule [odb::dbTechLayerRule_create $trunk_rule $layer]
    $rule setWidth [$layer getWidth]
    set spacing_factor [expr {[$layer getRoutingLevel] >= 4 ? 2 : 1}]
    $rule setSpacing [expr {$spacing_factor * [$layer getSpacing]}]
}
proc trunk_rule {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]
                && [$iterm getInst] ne $::gate} {
            return
        }
    }
    $net setNonDefaultRule $::trunk_rule
    incr ::trunk_nets
}
set trunk_nets 0

# Build a trunk to macro pins
# A binary tree of buffers at the centroids of the pins that it serves, so
# that every pin sees the same wires and the same buffers. The buffers stand
# a little north of the pins, in the band's rows.
set trunk_master [buffer_master $::env(TRUNK_BUFFER)]
proc centroid_um {pins} {
    set x 0.0
    set y 0.0
    foreach iterm $pins {
        lassign [location_um $iterm] pin_x pin_y
        set x [expr {$x + $pin_x / [llength $pins]}]
        set y [expr {$y + $pin_y / [llength $pins]}]
    }
    return [list $x $y]
}

proc trunk_node {pins input name {rise 3.0}} {
    lassign [centroid_um $pins] x y
    set output [clock_buffer $::trunk_master $name $x [expr {$y + $rise}] $input]
    if {[llength $pins] <= 2} {
        foreach iterm $pins {
            $iterm connect $output
        }
        return
    }
    set half [expr {[llength $pins] / 2}]
    trunk_node [lrange $pins 0 [expr {$half - 1}]] $output ${name}_0 $rise
    trunk_node [lrange $pins $half end] $output ${name}_1 $rise
}

proc west_to_east {pins} {
    set ranked {}
    foreach iterm $pins {
        lappend ranked [list [lindex [location_um $iterm] 0] $iterm]
    }
    set sorted {}
    foreach entry [lsort -real -index 0 $ranked] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}

# Split the root
# The mux drives the lane trunk, the register tree's root buffer beside it
# and the clock gate.
set root_master [buffer_master $::env(CTS_ROOT_BUFFER)]
set register_net [clock_buffer $root_master register_root $mux_x $mux_y $root_net]
set register_root [only_instance register_root]
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] in [list $register_root $gate]} continue
    $iterm disconnect
    $iterm connect $register_net
}
# The lane trunk's buffers stand CTS_LANE_TRUNK_RISE_UM above the lane pins,
# which puts each of them under a weight SRAM, and their runs cross the
# accumulation SRAMs on M6. At 3 um above the pins the runs took M4 through
# the crowded rows right above the lanes, and the one to lanes 0 and 1 went
# round a dense spot at x = 99 um, so that those lanes were clocked 12 to 23
# ps after the others at global routing (C5 and trials of the band's tree).
trunk_node [west_to_east $lane_pins] $root_net lane_trunk $::env(CTS_LANE_TRUNK_RISE_UM)
set lane_root [only_instance lane_trunk]

# Split the clock gate's output
# The gate drives the write trunk to the weight SRAMs and a run of repeaters
# west to the axi_clk registers, whose tree starts at their centroid. The
# tree builder had left one buffer on that 170 um run, and global routing
# read 184 ps on it, because the run detoured around the SRAMs.
set axi_loads {}
foreach iterm [$axi_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend axi_loads $iterm
    }
}
lassign [centroid_um $axi_loads] sink_x sink_y
lassign [location_um [output_pin $gate]] gate_x gate_y
set run_length [expr {abs($sink_x - $gate_x) + abs($sink_y - $gate_y)}]
set stages [expr {max(1, int(ceil($run_length / $::env(CTS_REPEATER_UM))))}]
set run_net $axi_net
for {set i 1} {$i < $stages} {incr i} {
    set step [expr {double($i) / $stages}]
    set run_net [clock_buffer $trunk_master axi_run_$i [expr {$gate_x + $step * ($sink_x - $gate_x)}] \
        [expr {$gate_y + $step * ($sink_y - $gate_y)}] $run_net]
}
set axi_register_net [clock_buffer $root_master axi_register_root $sink_x $sink_y $run_net]
set axi_root [only_instance axi_register_root]
foreach iterm $axi_loads {
    $iterm disconnect
    $iterm connect $axi_register_net
}
trunk_node [west_to_east $write_pins] $axi_net write_trunk
set write_root [only_instance write_trunk]
puts [format "cts: %d core_clk and %d axi_clk registers on their trees" \
    [expr {[llength [$register_net getITerms]] - 1}] [expr {[llength [$axi_register_net getITerms]] - 1}]]

proc tree_leaves {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set leaf 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set next [[output_pin $inst] getNet]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            } else {
                set leaf 1
            }
        }
        if {$leaf && $current ne $net} {
            lappend leaves $current
        }
    }
    return $leaves
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "cts: [$inst getName] has no input"
}

proc leaf_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Choose the core_clk register tree
# CTS_REGISTER_TREE is generic for the tree builder's tree over the whole
# band, or band for the tree built here column by column.
switch $::env(CTS_REGISTER_TREE) {
    generic { set band_tree 0 }
    band { set band_tree 1 }
    default { error "cts: CTS_REGISTER_TREE must be generic or band" }
}

if {$band_tree} {
    # Build the core_clk register tree for the band
    # The band is a row of eight columns, each a channel of logic between two
    # SRAMs over a strip of rows under them. A generic tree over the whole band
    # left its cluster drivers up to 63 um from their leaves, with leaf nets
    # across the SRAM rows, and its late end moved by tens of ps with any change
    # upstream. The tree is therefore built like the lane trunk: a binary trunk
    # of BUFx16f at the centroids of one tap per column, laid along the strip
    # under the SRAMs, and under each tap a tree of branch and leaf buffers over
    # that column's registers alone, split by halves along the wider side so
    # that every leaf is compact. Each SRAM read clock gets a buffer beside its
    # pin on its column's tap net.
    set register_sinks {}
    foreach iterm [$register_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend register_sinks $iterm
        }
    }

    proc sink_box {sinks} {
        set x_low 1e9
        set x_high -1e9
        set y_low 1e9
        set y_high -1e9
        foreach iterm $sinks {
            lassign [location_um $iterm] x y
            set x_low [expr {min($x_low, $x)}]
            set x_high [expr {max($x_high, $x)}]
            set y_low [expr {min($y_low, $y)}]
            set y_high [expr {max($y_high, $y)}]
        }
        return [list $x_low $y_low $x_high $y_high]
    }

    # Split sinks into groups by halves
    # The count of groups is split in two, the sinks sorted along the wider side
    # of their box and cut in the same proportion, and so on down to one group.
    proc split_sinks {sinks count} {
        if {$count <= 1 || [llength $sinks] < 2} {
            return [list $sinks]
        }
        lassign [sink_box $sinks] x_low y_low x_high y_high
        set axis [expr {$x_high - $x_low >= $y_high - $y_low ? 0 : 1}]
        set ranked {}
        foreach iterm $sinks {
            lappend ranked [list [lindex [location_um $iterm] $axis] $iterm]
        }
        set sorted [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
        set first_count [expr {$count / 2}]
        set cut [expr {int(round(double([llength $sorted]) * $first_count / $count))}]
        return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
            [split_sinks [lrange $sorted $cut end] [expr {$count - $first_count}]]]
    }

    # Place a buffer on the sink nearest the centroid
    # A centroid can fall on an SRAM beside the channel, and the legalizer would
    # then move the buffer far from its loads. A sink's own spot is legal ground.
    proc sink_spot {sinks x y} {
        set spot {}
        set distance 1e9
        foreach iterm $sinks {
            lassign [location_um $iterm] sink_x sink_y
            set here [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$here < $distance} {
                set distance $here
                set spot [list $sink_x $sink_y]
            }
        }
        return $spot
    }

    proc centroid_points {points} {
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0] / [llength $points]}]
            set y [expr {$y + [lindex $point 1] / [llength $points]}]
        }
        return [list $x $y]
    }

    # Columns from the lane row
    # A column reaches to the middle of the channels beside its lane, and the end
    # columns to the core's edges.
    set lanes_by_x [lsort -real -index 0 [lmap iterm $lane_pins {
        set box [[$iterm getInst] getBBox]
        list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
    }]]
    set column_edges {}
    for {set index 1} {$index < 8} {incr index} {
        lappend column_edges [expr {([lindex $lanes_by_x [expr {$index - 1}] 1] + [lindex $lanes_by_x $index 0]) / 2}]
    }
    set lane_row_top [lindex $lanes_by_x 0 2]
    proc column_of {x} {
        set column 0
        foreach edge $::column_edges {
            if {$x > $edge} {
                incr column
            }
        }
        return $column
    }
    for {set column 0} {$column < 8} {incr column} {
        set column_sinks($column) {}
    }
    foreach iterm $register_sinks {
        lappend column_sinks([column_of [lindex [location_um $iterm] 0]]) $iterm
    }

    # Place a tree buffer that drives the given pins on a new clock net
    proc tree_buffer {master name x y loads} {
        set block [ord::get_db_block]
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [output_pin $inst] connect $net
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        return $inst
    }

    # Branches and leaves of each column
    set leaf_master [buffer_master $::env(CTS_LEAF_BUFFER)]
    set branch_master [buffer_master $::env(CTS_BRANCH_BUFFER)]
    set tap_master [buffer_master $::env(CTS_TAP_BUFFER)]
    set taps {}
    set branch_nets {}
    set register_leaves 0
    for {set column 0} {$column < 8} {incr column} {
        set sinks $column_sinks($column)
        if {![llength $sinks]} {
            error "cts: no core_clk register in column $column"
        }
        set branch_count [expr {max(1, int(round(double([llength $sinks]) / $::env(CTS_BRANCH_SINKS))))}]
        set branch_spots {}
        set branch_inputs {}
        set branch 0
        foreach group [split_sinks $sinks $branch_count] {
            set leaf_count [expr {int(ceil(double([llength $group]) / $::env(CTS_LEAF_SINKS)))}]
            set leaf_spots {}
            set leaf_inputs {}
            set leaf 0
            foreach cluster [split_sinks $group $leaf_count] {
                lassign [sink_spot $cluster {*}[centroid_points [lmap iterm $cluster {location_um $iterm}]]] x y
                set inst [tree_buffer $leaf_master core_leaf_${column}_${branch}_$leaf $x $y $cluster]
                lappend leaf_spots [list $x $y]
                lappend leaf_inputs [input_pin $inst]
                incr leaf
                incr register_leaves
            }
            lassign [sink_spot $group {*}[centroid_points $leaf_spots]] x y
            set inst [tree_buffer $branch_master core_branch_${column}_$branch $x $y $leaf_inputs]
            lappend branch_spots [list $x $y]
            lappend branch_inputs [input_pin $inst]
            lappend branch_nets [[output_pin $inst] getNet]
            incr branch
        }
        lassign [sink_spot $sinks {*}[centroid_points $branch_spots]] x y
        set inst [tree_buffer $tap_master core_tap_$column $x $y $branch_inputs]
        set tap_net($column) [[output_pin $inst] getNet]
        lappend taps $inst
        puts [format "cts: column %d, %d registers, %d branches, tap at %.1f %.1f" \
            $column [llength $sinks] $branch_count $x $y]
    }
    puts "cts: $register_leaves register leaves under [llength $branch_nets] branches and 8 taps"

    # Trunk to the taps
    # The trunk's buffers stand in the logic channels, at CTS_TRUNK_OFFSET_UM
    # above the lane row, each in the channel at or west of the centroid of the
    # taps that it serves, so that its runs cross the SRAMs on M6. Laid along the
    # strip under the SRAMs instead, beside the lane trunk, it crowded that
    # strip, and the lane trunk's net to lanes 0 to 3 went round by the band
    # (lanes 0 and 1 clocked 21 ps after the others in a trial on C5's placement).
    # Each level stands CTS_TRUNK_LEVEL_UM above the one before, so that the
    # levels' runs over the SRAMs take different rows of M6: at one height they
    # overflowed M6 over the SRAM of beam 1 in a trial (3 gcells). A channel's
    # centre lies midway between its two SRAM clock pins.
    set channel_centres {}
    for {set column 0} {$column < 8} {incr column} {
        set pins_x {}
        foreach iterm $read_pins {
            lassign [location_um $iterm] pin_x pin_y
            if {[column_of $pin_x] == $column} {
                lappend pins_x $pin_x
            }
        }
        if {[llength $pins_x] != 2} {
            error "cts: [llength $pins_x] SRAM read clock pins in column $column, 2 expected"
        }
        lappend channel_centres [expr {([lindex $pins_x 0] + [lindex $pins_x 1]) / 2}]
    }
    set trunk_y [expr {$lane_row_top + $::env(CTS_TRUNK_OFFSET_UM)}]
    proc register_trunk_node {pins input name level} {
        set x [lindex [centroid_um $pins] 0]
        set channel [lindex $::channel_centres 0]
        foreach centre $::channel_centres {
            if {$centre <= $x + 1.0} {
                set channel $centre
            }
        }
        set y [expr {$::trunk_y + $level * $::env(CTS_TRUNK_LEVEL_UM)}]
        set output [clock_buffer $::trunk_master $name $channel $y $input]
        if {[llength $pins] <= 2} {
            foreach iterm $pins {
                $iterm connect $output
            }
            return
        }
        set half [expr {[llength $pins] / 2}]
        register_trunk_node [lrange $pins 0 [expr {$half - 1}]] $output ${name}_0 [expr {$level + 1}]
        register_trunk_node [lrange $pins $half end] $output ${name}_1 [expr {$level + 1}]
    }
    register_trunk_node [west_to_east [lmap inst $taps {input_pin $inst}]] $register_net core_trunk 0

    # SRAM read clocks
    # A buffer beside each read clock pin, on the tap net of the pin's column.
    set read_buffers {}
    foreach iterm $read_pins {
        lassign [location_um $iterm] pin_x pin_y
        set name sram_clock_[expr {[llength $read_buffers] + 1}]
        set output [clock_buffer $leaf_master $name $pin_x $pin_y $tap_net([column_of $pin_x])]
        $iterm connect $output
        lappend read_buffers [list [only_instance $name] $iterm]
    }
    puts "cts: [llength $read_buffers] SRAM read clocks on their columns' taps"
}

# Build the register trees
# Only the listed nets get a tree, so the trunks keep their shape. With the
# band's tree built above, only the axi_clk registers are left to the tree
# builder.
set clock_buffers {}
foreach size $::env(CTS_BUFFERS) {
    lappend clock_buffers BUF${size}_ASAP7_75t_$::env(CTS_FLAVOUR)
}
set tree_nets [list [$axi_register_net getName]]
if {!$band_tree} {
    set tree_nets [linsert $tree_nets 0 [$register_net getName]]
}
puts "cts: building the register trees of $tree_nets"
clock_tree_synthesis -clk_nets $tree_nets \
    -root_buf [$root_master getName] -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -repair_clock_nets

if {$band_tree} {
    # Check that the tree's repairs left the register tree whole
    set leaf_sinks 0
    foreach inst [$block getInsts] {
        if {[string match core_leaf_* [$inst getName]]} {
            incr leaf_sinks [llength [leaf_registers [[output_pin $inst] getNet]]]
        }
    }
    if {$leaf_sinks != [llength $register_sinks]} {
        error "cts: $leaf_sinks of [llength $register_sinks] core_clk registers on the register tree's leaves"
    }
} else {
    # Hang each SRAM read clock on the register tree
    # Each pin gets a buffer of its own beside the nearest leaf buffer's, on
    # the same parent net, so the SRAM is clocked with that leaf's registers
    # without loading them with its 25 fF pin.
    set leaves [tree_leaves $register_net]
    set read_buffers {}
    foreach iterm $read_pins {
        lassign [location_um $iterm] pin_x pin_y
        set nearest {}
        set distance 1e9
        foreach leaf $leaves {
            set driver [[$leaf getFirstOutput] getInst]
            lassign [location_um [output_pin $driver]] x y
            set here [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$here < $distance} {
                set distance $here
                set nearest $driver
            }
        }
        if {$nearest eq ""} {
            error "cts: no register tree leaf for [[$iterm getInst] getName]"
        }
        set name sram_clock_[expr {[llength $read_buffers] + 1}]
        set output [clock_buffer [$nearest getMaster] $name $pin_x $pin_y [[input_pin $nearest] getNet]]
        $iterm connect $output
        lappend read_buffers [list [only_instance $name] $iterm]
    }
    puts "cts: [llength $read_buffers] SRAM read clocks hung on the register tree"
}

# Order the top's scan chains by leaf buffer
# This comes before the port registers are found, since a chain's first and
# last flops are port registers.
source [file join [file dirname [info script]] .. scan_reorder.tcl]

# Legalize the new buffers before measuring
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Measure arrivals at SS
# axi_clk is generated on the gate, and with both corners loaded OpenSTA
# mixes their source latencies, which read the axi_clk registers 37 ps early
# at SS in T8. Its arrivals are therefore counted from the gate's core_clk
# input, its own delay and the tree below it.
proc axi_offset_ps {clock} {
    if {$clock ne "axi_clk"} {
        return 0.0
    }
    set gate_in [get_pins -hierarchical *u_axi_gate*/CLK]
    set gate_out [get_pins -hierarchical *u_axi_gate*/GCLK]
    set delay 0.0
    foreach edge [get_timing_edges -from $gate_in -to $gate_out] {
        set delay [expr {max($delay, [get_property $edge delay_max_rise])}]
    }
    set input [dict get [rising_arrival_ps $gate_in core_clk] SS]
    set output [dict get [rising_arrival_ps $gate_out axi_clk] SS]
    return [expr {$input + $delay - $output}]
}

proc mean_ps {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    return [expr {[sta::time_sta_ui [dict get $means SS]] + [axi_offset_ps $clock]}]
}

proc latest_ps {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set latest 0.0
    dict for {pin corners} $pins {
        set latest [expr {max($latest, [sta::time_sta_ui [dict get $corners SS]])}]
    }
    return [expr {$latest + [axi_offset_ps $clock]}]
}

proc pin_ps {iterm clock} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [expr {[dict get [rising_arrival_ps $pin $clock] SS] + [axi_offset_ps $clock]}]
}

proc pins_mean_ps {pins clock} {
    set total 0.0
    foreach iterm $pins {
        set total [expr {$total + [pin_ps $iterm $clock]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Put delay buffers in front of a buffer, next to it
set delays 0
set delay_master [buffer_master $::env(DELAY_BUFFER)]
proc add_delay {inst count} {
    set input [input_pin $inst]
    lassign [location_um [output_pin $inst]] x y
    for {set i 0} {$i < $count} {incr i} {
        set net [$input getNet]
        $input disconnect
        set delayed [clock_buffer $::delay_master clock_delay_[incr ::delays] $x $y $net]
        $input connect $delayed
    }
    estimate_parasitics -placement
}

# Delay one side until the gap is within half a stage
# A positive gap delays the first buffer, a negative one the second, and a
# side without a buffer is left alone. One buffer goes in first to measure
# the delay of a stage there, which is over 20 ps, so a gap of 10 ps stays.
proc balance {label gap positive {negative {}} {threshold 10.0}} {
    set before [uplevel #0 $gap]
    set inst [expr {$before > 0 ? $positive : $negative}]
    set after $before
    if {$inst ne "" && abs($before) > $threshold} {
        add_delay $inst 1
        set after [uplevel #0 $gap]
        set step [expr {abs($before - $after)}]
        if {$before * $after > 0 && abs($after) > $step / 2} {
            add_delay $inst [expr {int(round(abs($after) / $step))}]
            set after [uplevel #0 $gap]
        }
    }
    puts [format "cts: %s %.1f ps before, %.1f ps after balancing" $label $before $after]
    return $after
}

# Balance the branches in each column and the columns
# A branch or a column whose registers' mean is more than 15 ps before the
# latest one's gets BUFx4 stages ahead of its buffer. A stage there takes
# about 26 ps, so a smaller gap would only turn round.
proc net_registers {net} {
    set pins {}
    foreach leaf [concat [list $net] [tree_leaves $net]] {
        lappend pins {*}[leaf_registers $leaf]
    }
    return $pins
}
proc balance_group {label nets} {
    set latest -Inf
    foreach net $nets {
        set pins($net) [net_registers $net]
        set latest [expr {max($latest, [pins_mean_ps $pins($net) core_clk])}]
    }
    foreach net $nets {
        set ::group_pins $pins($net)
        balance "$label [[[$net getFirstOutput] getInst] getName] before the latest" \
            [list expr "$latest - \[pins_mean_ps \$::group_pins core_clk\]"] [[$net getFirstOutput] getInst] {} 15.0
    }
}
if {$band_tree} {
    for {set column 0} {$column < 8} {incr column} {
        set nets {}
        foreach net $branch_nets {
            if {[string match core_branch_${column}_* [$net getName]]} {
                lappend nets $net
            }
        }
        balance_group branch $nets
    }
    balance_group column [lmap column {0 1 2 3 4 5 6 7} {set tap_net($column)}]
}

# Balance the core_clk registers against the lanes
# The lanes' own registers sit the view's insertion after their pins, so the
# top's registers are brought to the lanes' pin arrival plus the middle of
# that range, less CTS_REGISTER_LEAD_PS. The register tree moves further than
# the lane trunk from this estimate to the global routes (22 ps against 13 ps
# at SS in a trial of this tree on C5's placement), and its late end then
# stood 11 ps after the lanes'.
lassign [lane_insertion_ps $::env(LANE_VIEWS)/bfe_lane_SS.lib] inside_min inside_max
set inside [expr {($inside_min + $inside_max) / 2 - $::env(CTS_REGISTER_LEAD_PS)}]
balance "lane registers after top registers" {expr {[pins_mean_ps $lane_pins core_clk] + $inside - [mean_ps core_clk]}} \
    $register_root $lane_root

# Raise axi_clk towards core_clk
# The axi_clk registers are the earliest sinks of the core_clk tree, since
# they hang on the clock gate at the root, and their tree reaches them about
# 30 ps before the specification's 420 ps (387.5 ps routed at SS in C5).
# Cells of CTS_AXI_STAGE_CELLS, if any, go in ahead of their tree's root, in
# order, and bring the group closer to the core_clk registers (see the clock
# budget). The write trunk then follows the axi_clk registers.
set axi_before [latest_ps axi_clk]
set input [input_pin $axi_root]
foreach size $::env(CTS_AXI_STAGE_CELLS) {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$::env(CTS_FLAVOUR)]
    if {$master eq "NULL"} {
        error "cts: no cell ${size}_ASAP7_75t_$::env(CTS_FLAVOUR)"
    }
    lassign [location_um [output_pin $axi_root]] x y
    set net [$input getNet]
    $input disconnect
    $input connect [clock_buffer $master axi_stage_[incr axi_stages] $x $y $net]
}
estimate_parasitics -placement
puts [format "cts: %d cells ahead of the axi_clk tree, latest axi_clk register %.1f ps before, %.1f ps after" \
    [llength $::env(CTS_AXI_STAGE_CELLS)] $axi_before [latest_ps axi_clk]]

# Bring early axi_clk leaves to the latest one
# The clock-tree check counts the axi_clk registers with the core_clk sinks,
# since axi_clk is generated on the core_clk root. In T9 the tree left them
# 36.5 ps apart, and the earliest (u_axil_slave.map_shadow, 367.1 ps routed
# at SS) stood 105.2 ps before the latest top register, against 100 ps. Each
# leaf whose registers' mean is more than 10 ps before the latest leaf's
# gets delay buffers ahead of its driver, which narrows the axi_clk group
# from below and leaves its latest register where the budget put it.
set axi_leaves {}
foreach leaf [tree_leaves $axi_register_net] {
    if {[llength [leaf_registers $leaf]]} {
        lappend axi_leaves $leaf
    }
}
set axi_leaf_latest -Inf
foreach leaf $axi_leaves {
    set axi_leaf_latest [expr {max($axi_leaf_latest, [pins_mean_ps [leaf_registers $leaf] axi_clk])}]
}
puts [format "cts: %d axi_clk leaves, latest leaf mean %.1f ps" [llength $axi_leaves] $axi_leaf_latest]
foreach leaf $axi_leaves {
    set ::leaf_pins [leaf_registers $leaf]
    balance "axi_clk leaf [$leaf getName] before the latest axi_clk leaf" \
        [list expr "$axi_leaf_latest - \[pins_mean_ps \$::leaf_pins axi_clk\]"] \
        [[$leaf getFirstOutput] getInst]
}

# Bring the SRAM write clocks to the axi_clk registers
# With the tree builder's tree they stay under CTS_WRITE_LATEST_PS in this
# estimate, as in release 1.0.
set write_gap {expr {[mean_ps axi_clk] - [pins_mean_ps $write_pins axi_clk]}}
if {$::env(CTS_WRITE_LATEST_PS) ne ""} {
    set write_gap {expr {min([mean_ps axi_clk], $::env(CTS_WRITE_LATEST_PS)) - [pins_mean_ps $write_pins axi_clk]}}
}
balance "SRAM write clocks before axi_clk registers" $write_gap $write_root
puts [format "cts: latest axi_clk register %.1f ps" [latest_ps axi_clk]]

# Bring early SRAM read clocks to the registers
foreach entry $read_buffers {
    lassign $entry inst iterm
    balance "[[$iterm getInst] getName] read clock before core_clk registers" \
        [list expr "\[mean_ps core_clk\] - \[pin_ps $iterm core_clk\]"] $inst
}
puts "cts: $delays delay buffers added"

# Bring outlying port registers to their group
# The global-route stage repeats this on its routes.
set port_leaves 0
set port_buffers [balance_port_registers [core_port_registers] $::env(CTS_PORT_WINDOW_PS) \
    [buffer_master $::env(CTS_PORT_BUFFER)] SS {estimate_parasitics -placement}]
puts "cts: $port_buffers leaf buffers for port registers"

# Put the routing rule on the trunks
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [regexp {^(lane_trunk|write_trunk|axi_run_|register_root|axi_register_root|core_trunk|core_tap_|core_branch_)} [$net getName]]} {
        trunk_rule $net
    }
}
trunk_rule $root_net
trunk_rule $mux_net
trunk_rule $axi_net
puts "cts: clock routing rule on $trunk_nets trunk nets"

# Route the scan clock's trunk as a clock
# scan_clk reaches the lanes' scan_clk pins and the core clock mux through
# the input buffer and the wire repeaters that placement put along the row
# between the lanes and the SRAMs. Those nets were ordinary signals at the
# first global route, on M2 to M7, and in C4 (T14) the route of the one from
# x = 36 to 135 um took the channel between two lanes down to the die's
# south edge and back (guides from y = 0.6 to 144.8 um), which made scan_clk
# reach the core mux about 870 ps late at SS in shift, where C3 read 95 ps
# through the same buffer. Each net from the port through its buffers is
# marked a clock here, so that global routing keeps it on the clock layers
# (M4 to M7) with the trunks' rule. Marked as clocks without the rule, the
# same net still went south in a trial on C4's placement.
set scan_clock_nets 0
set queue [list [[$block findBTerm scan_clk] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    $net setSigType CLOCK
    $net setNonDefaultRule $::trunk_rule
    incr scan_clock_nets
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        lappend queue [[output_pin $inst] getNet]
    }
}
puts "cts: $scan_clock_nets scan_clk nets routed as clock trunks"

# Legalize the clock buffers
detailed_placement
estimate_parasitics -placement

# Read the constraints again on the built tree
# The port budgets count from the mean clock arrival at the registers, which
# the SDC measures only once the tree exists and the clocks are propagated.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $build/logs/5_cts_sdc.log
file copy -force $::env(SDC_FILE) $build/5_cts.sdc
report_stage 5_cts_before_repair $reports {rx_clk*}
report_hierarchy_clocks 5_cts_before_repair $reports $::env(LANE_VIEWS)

# Repair setup at SS and hold at FF
# scan_en is lifted here, so that the shift paths into the scan inputs get
# their hold repaired as well. The functional SDC holds it low, which leaves
# the scan inputs untimed.
puts "cts: repair"
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_hold_within_clocks $::env(HOLD_MARGIN_PS)
puts [format "cts: hold %.1f ps at FF with scan_en free" [slack_ps FF min]]
set_case_analysis 0 [get_ports scan_en]

# Legalize the repairs
puts "cts: detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of the new cells
global_connect
check_supplies

write_db $build/5_cts.odb
puts "cts: wrote $build/5_cts.odb"

report_stage 5_cts $reports {rx_clk*}
report_hierarchy_clocks 5_cts $reports $::env(LANE_VIEWS)
