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

proc trunk_node {pins input name} {
    lassign [centroid_um $pins] x y
    set output [clock_buffer $::trunk_master $name $x [expr {$y + 3.0}] $input]
    if {[llength $pins] <= 2} {
        foreach iterm $pins {
            $iterm connect $output
        }
        return
    }
    set half [expr {[llength $pins] / 2}]
    trunk_node [lrange $pins 0 [expr {$half - 1}]] $output ${name}_0
    trunk_node [lrange $pins $half end] $output ${name}_1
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
trunk_node [west_to_east $lane_pins] $root_net lane_trunk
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

# Build the register trees
# Only the listed nets get a tree, so the trunks keep their shape.
puts "cts: building the core_clk and axi_clk register trees"
set clock_buffers {}
foreach size $::env(CTS_BUFFERS) {
    lappend clock_buffers BUF${size}_ASAP7_75t_$::env(CTS_FLAVOUR)
}
clock_tree_synthesis -clk_nets [list [$register_net getName] [$axi_register_net getName]] \
    -root_buf [$root_master getName] -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -repair_clock_nets

# Hang each SRAM read clock on the register tree
# Each pin gets a buffer of its own beside the nearest leaf buffer's, on the
# same parent net, so the SRAM is clocked with that leaf's registers without
# loading them with its 25 fF pin.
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
proc balance {label gap positive {negative {}}} {
    set before [uplevel #0 $gap]
    set inst [expr {$before > 0 ? $positive : $negative}]
    set after $before
    if {$inst ne "" && abs($before) > 10.0} {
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

# Balance the core_clk registers against the lanes
# The lanes' own registers sit the view's insertion after their pins, so the
# top's registers are brought to the lanes' pin arrival plus the middle of
# that range.
lassign [lane_insertion_ps $::env(LANE_VIEWS)/bfe_lane_SS.lib] inside_min inside_max
set inside [expr {($inside_min + $inside_max) / 2}]
balance "lane registers after top registers" {expr {[pins_mean_ps $lane_pins core_clk] + $inside - [mean_ps core_clk]}} \
    $register_root $lane_root

# Balance axi_clk against core_clk
# The axi_clk registers are delayed to the core_clk registers, but never past
# CTS_AXI_LATEST_PS in this estimate, which leaves room for the global routes
# and extraction under the specification's 420 ps (see the clock budget).
# The write trunk then follows the axi_clk registers.
set axi_latest $::env(CTS_AXI_LATEST_PS)
balance "axi_clk registers before core_clk registers" \
    {expr {min([mean_ps core_clk] - [mean_ps axi_clk], $axi_latest - [latest_ps axi_clk])}} $axi_root

# Bring early axi_clk leaves to the latest one
# The clock-tree check counts the axi_clk registers with the core_clk sinks,
# since axi_clk is generated on the core_clk root. In T9 the tree left them
# 36.5 ps apart, and the earliest (u_axil_slave.map_shadow, 367.1 ps routed
# at SS) stood 105.2 ps before the latest top register, against 100 ps. Each
# leaf whose registers' mean is more than 10 ps before the latest leaf's
# gets delay buffers ahead of its driver, which narrows the axi_clk group
# from below and leaves its latest register where the budget put it.
proc leaf_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            lappend pins $iterm
        }
    }
    return $pins
}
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

balance "SRAM write clocks before axi_clk registers" \
    {expr {min([mean_ps axi_clk] - [pins_mean_ps $write_pins axi_clk], $axi_latest - [pins_mean_ps $write_pins axi_clk])}} \
    $write_root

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
    if {[$net getSigType] eq "CLOCK" && [regexp {^(lane_trunk|write_trunk|axi_run_|register_root|axi_register_root)} [$net getName]]} {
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
