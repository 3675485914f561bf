# Top global routing

set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set design_top tourmaline_bfe
set design_input $build/5_cts.odb
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. place_checks.tcl]
source [file join [file dirname [info script]] .. stage_reports.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]

# Read the lane views, one for each corner
foreach corner {SS FF} {
    read_liberty -corner $corner $::env(LANE_VIEWS)/bfe_lane_$corner.lib
}

# Read the constraints on the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $build/logs/5_groute_sdc.log

# Route globally up to M7
# M1 carries the cell pins and the rails, and M8 and M9 the power mesh.
# Clocks stay on M4 to M7, above the SRAMs' blockage on M1 to M4 where they
# cross it. Over the SRAMs only M6 runs east to west, so M6 and M7 keep more
# of their tracks than the layers below.
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layers adjustment} $::env(GROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
puts "groute: global routing"
utl::teeFileBegin $reports/5_groute_congestion.txt
global_route {*}$::env(GROUTE_FULL_ARGS) -verbose -congestion_report_file $reports/5_groute_congestion.rpt
utl::teeFileEnd

# Edits are routed incrementally
# A full route after the edits took 4 to 11 minutes and, with T12's edited
# trees, left register leaves up to 745 ps late at SS (skew 367 ps) and six
# gcells over capacity, while the incremental routes of the same edits had read
# the leaves within 480 ps. The incremental route can detour changed nets with
# pins in the 5 um between the lanes' north edge and the SRAMs above lanes 0
# to 3, so the edits here are kept few: leaf buffers are resized, and no leaf
# is moved to another net.

# Repair antennas
# The kit's technology LEF has no antenna rules, so a zero count here does
# not prove the layout clean.
puts "groute: antenna check"
set antenna_nets [check_antennas -report_file $reports/5_groute_antenna.txt]
puts "groute: $antenna_nets nets over the antenna ratio"
if {$antenna_nets} {
    repair_antennas -iterations 5 -ratio_margin 10
    set antenna_nets [check_antennas -report_file $reports/5_groute_antenna.txt]
}

# Time with global-route parasitics
estimate_parasitics -global_routing

report_stage 5_groute_before_repair $reports {rx_clk*}

# Freeze the clock cells
# Timing is repaired in the stages after this one, in sessions of their own,
# since the resizer stops on the database edits made here (EST-0104).
freeze_clock_cells 0

# Bring late register leaves back to the group
# In T10 the leaves under one level-4 buffer of the register tree (the
# occasion map and weight column 0) came out of routing about 50 ps after
# the rest, 523.1 ps at SS against 392.6 ps for the earliest axi_clk
# register, because that buffer's 35 fF net reached its leaves at a slew of
# 109 ps. A leaf whose registers' mean arrival is more than LATE_LEAF_PS
# after the median leaf has its buffer and the buffer above upsized, and one
# still late after that is fed from the net above, one stage earlier.
proc register_leaves {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(core_leaf_\d+_\d+_\d+|clkbuf_leaf_\d+_register_root_net)$} [$inst getName]]} continue
        set registers {}
        foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
            set sink [$iterm getInst]
            if {[$iterm isInputSignal] && [[$sink getMaster] isSequential]} {
                lappend registers $sink
            }
        }
        if {[llength $registers]} {
            dict set leaves $inst $registers
        }
    }
    return $leaves
}

proc leaf_mean_ps {registers} {
    set total 0.0
    foreach register $registers {
        set total [expr {$total + [port_arrival_ps $register SS]}]
    }
    return [expr {$total / [llength $registers]}]
}

proc driver_of {inst} {
    set net [input_net $inst]
    if {$net eq "NULL"} {
        return ""
    }
    set driver [[$net getFirstOutput] getInst]
    return [expr {[string match BUF* [[$driver getMaster] getName]] ? $driver : ""}]
}

proc late_leaves {leaves window} {
    set means {}
    dict for {leaf registers} $leaves {
        dict set means $leaf [leaf_mean_ps $registers]
    }
    set sorted [lsort -real [dict values $means]]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set late {}
    dict for {leaf mean} $means {
        if {$mean > $median + $window} {
            dict set late $leaf $mean
        }
    }
    return [list $median $late]
}

set leaves [register_leaves]
lassign [late_leaves $leaves $::env(LATE_LEAF_PS)] median late
puts [format "groute: %d register leaves, median %.1f ps, %d later than %.1f ps" \
    [dict size $leaves] $median [dict size $late] [expr {$median + $::env(LATE_LEAF_PS)}]]
if {[dict size $late]} {
    set large [[ord::get_db] findMaster $::env(LATE_LEAF_BUFFER)]
    global_route -start_incremental {*}$::env(GROUTE_ARGS)
    dict for {leaf mean} $late {
        set parent [driver_of $leaf]
        foreach inst [list $leaf $parent] {
            if {$inst ne "" && [$inst getMaster] ne $large} {
                puts "groute: [$inst getName] resized from [[$inst getMaster] getName] to [$large getName]"
                $inst swapMaster $large
            }
        }
    }
    place_around_clocks
    global_route -end_incremental {*}$::env(GROUTE_ARGS)
    estimate_parasitics -global_routing
    dict for {leaf mean} $late {
        puts [format "groute: leaf %s %.1f ps before, %.1f ps after" [$leaf getName] $mean \
            [leaf_mean_ps [dict get $leaves $leaf]]]
    }
}

# Bring outlying port registers to their group on the routes
# The tree stage balanced them on the placement estimate, which the global
# routes moved by up to 25 ps in a trial on T8's placement. New leaf buffers
# are legalized and routed incrementally after each round (a few short nets),
# and the stage's last full route follows. This comes after
# the leaf edits, and the repair stages that follow see the new leaves.
set port_leaves 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^port_leaf_(\d+)$} [$inst getName] -> number]} {
        set port_leaves [expr {max($port_leaves, $number)}]
    }
}
set port_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
global_route -start_incremental {*}$::env(GROUTE_ARGS)
set port_buffers [balance_port_registers [core_port_registers] $::env(PORT_WINDOW_PS) $port_master SS {
    place_around_clocks
    global_route -end_incremental {*}$::env(GROUTE_ARGS)
    estimate_parasitics -global_routing
    global_route -start_incremental {*}$::env(GROUTE_ARGS)
}]
global_route -end_incremental {*}$::env(GROUTE_ARGS)
estimate_parasitics -global_routing
puts "groute: $port_buffers leaf buffers for port registers"
check_placement -verbose

# Record the overflow
set file [open $reports/5_groute_congestion.txt r]
set text [read $file]
close $file
if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> resource demand usage max_h max_v overflow]} {
    error "groute: no congestion total in $reports/5_groute_congestion.txt"
}

global_connect
check_supplies
write_db $build/5_groute.odb
puts "groute: wrote $build/5_groute.odb"

report_stage 5_groute $reports {rx_clk*}
report_hierarchy_clocks 5_groute $reports $::env(LANE_VIEWS)
set file [open $reports/5_groute_summary.txt a]
puts $file "routing_usage_pct $usage"
puts $file "overflow $overflow"
puts $file "antenna_nets $antenna_nets"
close $file
puts "groute: usage $usage%, overflow $overflow, $antenna_nets antenna nets"
