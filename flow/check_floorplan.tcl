# Floorplan check

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DATABASE)
puts "check: $level floorplan targets on $database"
read_db $database

# Apply the self-test's bad inputs
if {[info exists ::env(CHECK_EXTRA)]} {
    foreach extra $::env(CHECK_EXTRA) {
        puts "check: reading $extra"
        source $extra
    }
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc result {passed text} {
    global failures
    if {$passed} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

# Utilization over the core, placed cells and taps included
proc check_utilization {target} {
    global block
    set core [$block getCoreArea]
    set height [ord::dbu_to_microns [$core dy]]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * $height}]
    set cell_area 0.0
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        if {![$inst isPlaced]} {
            incr unplaced
        }
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set utilization [expr {100.0 * $cell_area / $core_area}]
    result [expr {$unplaced == 0}] "every instance placed ($unplaced unplaced)"
    judge_utilization utilization $utilization $core_area $target
}

# Placed utilization against its target. A band figure over the target passes
# only as a miss that signoff/pending lists with this placed figure, to the
# digits given there, so that a new placement fails until the row is updated.
proc judge_utilization {what utilization area target} {
    set text [format "%s %.2f%% of %.0f um2 placed (target %d%%)" $what $utilization $area $target]
    if {$utilization <= $target} {
        result 1 $text
        return
    }
    set listed {}
    if {$what eq "band utilization" && [file exists signoff/pending]} {
        set file [open signoff/pending]
        foreach line [split [read $file] "\n"] {
            if {[string match "utilization *" $line]} {
                foreach {match figure} [regexp -all -inline {([0-9]+\.[0-9]+)% placed} $line] {
                    lappend listed $figure
                }
            }
        }
        close $file
    }
    foreach figure $listed {
        set decimals [string length [lindex [split $figure .] 1]]
        if {[format "%.${decimals}f" $utilization] eq $figure} {
            puts "MISS $text, listed in signoff/pending at $figure% placed"
            return
        }
    }
    result 0 "$text[expr {[llength $listed] ? ", signoff/pending lists [join $listed {% and }]% placed" : ""}]"
}

# Edge of each signal pin, and its layer
proc pin_edges {} {
    global block
    set die [$block getDieArea]
    set edges {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set bpins [$bterm getBPins]
        if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
            dict set edges $name [list none none]
            continue
        }
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        if {[$box yMax] == [$die yMax]} {
            set edge north
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south
        } elseif {[$box xMin] == [$die xMin]} {
            set edge west
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
        } else {
            set edge inside
        }
        dict set edges $name [list $edge $layer]
    }
    return $edges
}

# Pins on the allowed edges, and the named pins on their own edge
proc check_pins {allowed rules} {
    set wrong {}
    set counts {}
    dict for {name place} [pin_edges] {
        lassign $place edge layer
        dict lappend counts $edge $name
        set wanted $allowed
        foreach {pattern edges} $rules {
            if {[string match $pattern $name]} {
                set wanted $edges
                break
            }
        }
        if {$edge ni $wanted} {
            lappend wrong "$name on $edge (wanted [join $wanted { or }])"
        }
    }
    set summary {}
    dict for {edge names} $counts {
        lappend summary "$edge [llength $names]"
    }
    result [expr {![llength $wrong]}] "pin edges: [join $summary {, }]"
    foreach line [lrange $wrong 0 19] {
        puts "     $line"
    }
}

# Highest signal layer, in the flow settings and on the pins
# Routed wires are held to the same layer by the sign-off routing check.
proc check_layers {top_layer supply_layer} {
    global block tech
    set limit [[$tech findLayer $top_layer] getRoutingLevel]
    set setting [$block getMaxRoutingLayer]
    result [expr {$setting > 0 && $setting <= $limit}] \
        "signal routing limit in the database: level $setting (at most $top_layer, level $limit)"
    set above {}
    dict for {name place} [pin_edges] {
        set layer [lindex $place 1]
        if {$layer ne "none" && [[$tech findLayer $layer] getRoutingLevel] > $limit} {
            lappend above $name
        }
    }
    result [expr {![llength $above]}] "signal pins at or below $top_layer ([llength $above] above)"
    set supply_limit [[$tech findLayer $supply_layer] getRoutingLevel]
    set high_supply 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                if {[[$box getTechLayer] getRoutingLevel] > $supply_limit} {
                    incr high_supply
                }
            }
        }
    }
    result [expr {$high_supply == 0}] "supply straps at or below $supply_layer ($high_supply above)"
}

# Instances that overlap a placement blockage
proc check_blockages {} {
    global block
    set blockages [$block getBlockages]
    set overlaps 0
    foreach blockage $blockages {
        set area [$blockage getBBox]
        foreach inst [$block getInsts] {
            if {![$inst isPlaced]} continue
            set box [$inst getBBox]
            if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] &&
                [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
                incr overlaps
                puts "     [$inst getName] lies in a placement blockage"
            }
        }
    }
    result [expr {$overlaps == 0}] "placement blockages kept clear ([llength $blockages] blockages, $overlaps cells inside)"
}

# Median height of a group of instances, as a share of the core height
proc check_band {pattern low high text} {
    global block
    set core [$block getCoreArea]
    set heights {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend heights [expr {double([lindex [$inst getLocation] 1] - [$core yMin]) / [$core dy]}]
        }
    }
    if {![llength $heights]} {
        result 0 "$text: no instance matches $pattern"
        return
    }
    set median [lindex [lsort -real $heights] [expr {[llength $heights] / 2}]]
    result [expr {$median >= $low && $median <= $high}] \
        [format "%s: median at %.0f%% of the core height (allowed %.0f%% to %.0f%%)" \
            $text [expr {100 * $median}] [expr {100 * $low}] [expr {100 * $high}]]
}


# Clock root of a flip-flop: the clock ports behind its clock pin, or the
# axi_clk gate, with scan_clk and the mux select test_mode left out
proc scan_clock_roots {net} {
    global block scan_roots_seen
    set name [$net getName]
    if {[info exists scan_roots_seen($name)]} {
        return $scan_roots_seen($name)
    }
    set roots {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {scan_clk test_mode}} {
            lappend roots [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match *u_axi_gate* [$inst getName]]} {
            lappend roots axi_clk
            continue
        }
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {[string match ICG* [[$inst getMaster] getName]] && [[$input getMTerm] getName] ne "CLK"} continue
            lappend roots {*}[scan_clock_roots [$input getNet]]
        }
    }
    set roots [lsort -unique $roots]
    set scan_roots_seen($name) $roots
    return $roots
}

# Scan chains: each scan output traced back through buffers, scan flip-flops
# and lanes to its own scan input, in one clock domain, ending on no
# synchronizer first stage
proc check_scan_chains {domains} {
    global block
    set lanes 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "bfe_lane"} {
            incr lanes
        }
    }
    set flops_seen 0
    dict for {bit domain} $domains {
        set port [$block findBTerm "scan_out\[$bit\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            result 0 "chain $bit: scan_out\[$bit\] is missing or open"
            continue
        }
        set net [$port getNet]
        set flops {}
        set passes {}
        set clocks {}
        set problem ""
        while {$problem eq ""} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            set inputs [lsearch -all -inline -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT]
            if {$driver eq "" && [llength $inputs]} {
                set source ""
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "INPUT"} {
                        set source [$bterm getName]
                    }
                }
                if {$source ne "scan_in\[$bit\]"} {
                    set problem "starts at port $source"
                }
                break
            }
            if {$driver eq ""} {
                set problem "net [$net getName] has no driver"
                break
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend flops [$inst getName]
                lappend clocks {*}[scan_clock_roots [[$inst findITerm CLK] getNet]]
                set net [[$inst findITerm SI] getNet]
            } elseif {$master eq "bfe_lane"} {
                set pin [[$driver getMTerm] getName]
                if {![regexp {^scan_out\[([0-3])\]$} $pin -> lane_bit]} {
                    set problem "reaches [$inst getName]/$pin"
                    break
                }
                lappend passes "[$inst getName] chain $lane_bit"
                set net [[$inst findITerm "scan_in\[$lane_bit\]"] getNet]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set net [[$inst findITerm A] getNet]
            } else {
                set problem "reaches [$inst getName] ($master)"
                break
            }
            if {$net eq "NULL"} {
                set problem "open input at [$inst getName]"
            }
        }
        set clocks [lsort -unique $clocks]
        if {$problem eq "" && [llength $flops] && [string match *_sync.stage1_q* [lindex $flops 0]]} {
            set problem "ends on the synchronizer first stage [lindex $flops 0]"
        }
        if {$problem eq "" && [llength $flops] && $clocks ne [list $domain]} {
            set problem "clocked by {$clocks}, wanted $domain"
        }
        if {$problem eq "" && ![llength $flops] && ![llength $passes]} {
            set problem "holds no flip-flop"
        }
        if {$problem eq "" && $domain eq "lane" && [llength $passes] != 1} {
            set problem "passes [llength $passes] lane chains"
        }
        incr flops_seen [llength $flops]
        set text [expr {[llength $passes] ? "through [join $passes {, }]" : "[llength $flops] flip-flops on $domain"}]
        result [expr {$problem eq ""}] "chain $bit from scan_in\[$bit\] to scan_out\[$bit\] $text $problem"
    }
    set total 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr total
        }
    }
    result [expr {$flops_seen == $total}] "every scan flip-flop on a chain ($flops_seen of $total)"
    set gates 0
    set wrong 0
    set scan_en [[$block findBTerm scan_en] getNet]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        incr gates
        set enable [$inst findITerm SE]
        set net [$enable getNet]
        while {$net ne "NULL" && $net ne $scan_en} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    set driver $iterm
                }
            }
            set net [expr {$driver eq "" ? "NULL" : [[[$driver getInst] findITerm A] getNet]}]
        }
        if {$net eq "NULL"} {
            incr wrong
            puts "     [$inst getName] takes its test enable from elsewhere"
        }
    }
    result [expr {$wrong == 0}] "clock gates' test enable on scan_en ($gates gates, $wrong elsewhere)"
}

# Lane partition
proc check_bfe_lane {} {
    check_utilization 58
    check_pins {north} {rx_clk south rx_rst_n south rx_data* south}
    check_layers M5 M6
    check_blockages
    check_band u_frontend.u_align.* 0.0 0.34 "block lock logic in the south third"
    check_band u_frontend.u_store.* 0.0 0.34 "buffer storage in the south third"
    check_band u_mac_array.* 0.34 1.0 "MAC array north of the front end"
    check_scan_chains {0 rx_clk 1 core_clk 2 core_clk 3 core_clk}
}

# ---------------------------------------------------------------------------
# Top level tourmaline_bfe
# ---------------------------------------------------------------------------

# Edge that an SRAM's signal pins face, from their mean position
proc top_pin_side {inst} {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set total 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set total [expr {$total + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
    }
    return [expr {$total / $count < $centre ? "west" : "east"}]
}

# Column of an SRAM, the one index in its instance path
proc top_column {inst} {
    set indices [lsort -unique -integer [regexp -all -inline -- {[0-9]+} [$inst getName]]]
    if {[llength $indices] != 1 || [lindex $indices 0] > 7} {
        return ""
    }
    return [lindex $indices 0]
}

# Partition row: eight unmirrored lanes in order from the west, in line,
# with channels of at most 10 um
proc top_check_lanes {lanes} {
    global block
    set core [$block getCoreArea]
    set previous ""
    set first [[dict get $lanes u_lane0] getBBox]
    for {set lane 0} {$lane < 8} {incr lane} {
        set inst [dict get $lanes u_lane$lane]
        set box [$inst getBBox]
        result [expr {[$inst getOrient] eq "R0"}] "u_lane$lane unmirrored ([$inst getOrient])"
        result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
            "u_lane$lane fixed ([$inst getPlacementStatus])"
        result [expr {[$box yMin] == [$first yMin]}] "u_lane$lane in line with u_lane0"
        if {$previous ne ""} {
            set channel [ord::dbu_to_microns [expr {[$box xMin] - $previous}]]
            result [expr {$channel > 0 && $channel <= 10.0}] \
                [format "channel west of u_lane%d %.3f um (at most 10)" $lane $channel]
        }
        set previous [$box xMax]
    }
    set lift [ord::dbu_to_microns [expr {[$first yMin] - [$core yMin]}]]
    result [expr {$lift < 2.0}] [format "partition row %.3f um above the south core edge (port buffer rows)" $lift]
}

# Keep-outs: hard blockages over every channel and both end strips, and no
# row or cell between the port buffer rows and the band
proc top_check_keepouts {lanes} {
    global block
    set core [$block getCoreArea]
    set first [[dict get $lanes u_lane0] getBBox]
    set bottom [$first yMin]
    set top [$first yMax]
    set gaps {}
    set west [$core xMin]
    for {set lane 0} {$lane < 8} {incr lane} {
        set box [[dict get $lanes u_lane$lane] getBBox]
        lappend gaps [list $west [$box xMin]]
        set west [$box xMax]
    }
    lappend gaps [list $west [$core xMax]]
    foreach gap $gaps {
        lassign $gap from to
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {![$blockage isSoft] && [$box xMin] <= $from && [$box xMax] >= $to \
                && [$box yMin] <= $bottom && [$box yMax] >= $top} {
                set covered 1
            }
        }
        result $covered [format "hard blockage over %.3f to %.3f um" \
            [ord::dbu_to_microns $from] [ord::dbu_to_microns $to]]
    }
    set rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] > $bottom && [$box yMin] < $top} {
            incr rows
        }
    }
    result [expr {$rows == 0}] "no rows beside the lanes ($rows)"
    set cells 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box yMax] > $bottom && [$box yMin] < $top} {
            incr cells
        }
    }
    result [expr {$cells == 0}] "no cell beside the lanes ($cells)"
}

# SRAMs: flush with the north core edge over their own lane, weights at the
# west of the column and sums at the east, pins facing the channel between
proc top_check_srams {lanes weight_srams accum_srams} {
    global block
    set core [$block getCoreArea]
    foreach {srams side faces} [list $weight_srams west east $accum_srams east west] {
        foreach inst $srams {
            set name [$inst getName]
            set box [$inst getBBox]
            set column [top_column $inst]
            result [expr {$column ne ""}] "$name has one column index ($column)"
            if {$column eq ""} continue
            set lane_box [[dict get $lanes u_lane$column] getBBox]
            set lane_centre [expr {([$lane_box xMin] + [$lane_box xMax]) / 2}]
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            result [expr {[$box yMax] == [$core yMax]}] "$name flush with the north core edge"
            result [expr {($centre < $lane_centre) == ($side eq "west")}] "$name at the $side of column $column"
            result [expr {abs($centre - $lane_centre) < [$lane_box getDX] / 2 + [ord::microns_to_dbu 5]}] \
                "$name over u_lane$column"
            result [expr {[top_pin_side $inst] eq $faces}] "$name pins facing $faces ([$inst getOrient])"
            result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed"
        }
    }
    set macros [concat [dict values $lanes] $weight_srams $accum_srams]
    set die [$block getDieArea]
    set overlaps 0
    set outside 0
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        if {[$a xMin] < [$die xMin] || [$a xMax] > [$die xMax] || [$a yMin] < [$die yMin] || [$a yMax] > [$die yMax]} {
            incr outside
        }
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                incr overlaps
            }
        }
    }
    result [expr {$outside == 0 && $overlaps == 0}] "macros inside the die and apart ($outside outside, $overlaps overlaps)"
}

# Band utilization: top cells and SRAMs over the core north of the
# partition row
proc top_check_utilization {lanes} {
    global block
    set core [$block getCoreArea]
    set bottom [[[dict get $lanes u_lane0] getBBox] yMax]
    set area 0.0
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "bfe_lane"} continue
        if {![$inst isPlaced]} {
            incr unplaced
            continue
        }
        if {[[$inst getBBox] yMin] >= $bottom} {
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    set height [ord::dbu_to_microns [expr {[$core yMax] - $bottom}]]
    set band [expr {[ord::dbu_to_microns [$core dx]] * $height}]
    set utilization [expr {100.0 * $area / $band}]
    result [expr {$unplaced == 0}] "every instance placed ($unplaced unplaced)"
    judge_utilization "band utilization" $utilization $band 53
}

# Ports: each rx group under its own lane, the beam stream and core_clk at
# the centre of the north edge
proc top_check_port_places {lanes} {
    global block
    set die [$block getDieArea]
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    set wrong {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set bpins [$bterm getBPins]
        if {![llength $bpins]} continue
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[regexp {^rx_(?:clk|rst_n|data)([0-7])} $name -> lane]} {
            set lane_box [[dict get $lanes u_lane$lane] getBBox]
            if {$x < [$lane_box xMin] || $x > [$lane_box xMax]} {
                lappend wrong "$name not under u_lane$lane"
            }
        } elseif {[string match beam_* $name] || $name eq "core_clk"} {
            if {abs($x - $centre) > [ord::microns_to_dbu 25]} {
                lappend wrong "$name more than 25 um from the centre"
            }
        }
    }
    result [expr {![llength $wrong]}] "lane ports under their lanes, beam ports at the centre ([llength $wrong] wrong)"
    foreach line [lrange $wrong 0 19] {
        puts "     $line"
    }
}

# Supplies of every instance connected
proc top_check_supplies {} {
    global block
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    result [expr {$open == 0}] "every supply pin connected ($open open)"
}

proc check_tourmaline_bfe {} {
    global block
    set lanes {}
    set weight_srams {}
    set accum_srams {}
    foreach inst [$block getInsts] {
        switch [[$inst getMaster] getName] {
            bfe_lane {dict set lanes [$inst getName] $inst}
            fakeregfile_128x64 {lappend weight_srams $inst}
            fakeram_256x64 {lappend accum_srams $inst}
        }
    }
    set names [lsort [dict keys $lanes]]
    result [expr {$names eq [list u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7]}] \
        "lanes u_lane0 to u_lane7 ([llength $names] found)"
    result [expr {[llength $weight_srams] == 8 && [llength $accum_srams] == 8}] \
        "8 weight and 8 accumulation SRAMs ([llength $weight_srams] and [llength $accum_srams])"
    if {[dict size $lanes] != 8 || [llength $weight_srams] != 8 || [llength $accum_srams] != 8} {
        return
    }
    top_check_lanes $lanes
    top_check_keepouts $lanes
    top_check_srams $lanes $weight_srams $accum_srams
    top_check_utilization $lanes
    check_pins {west} {rx_* south beam_* north core_clk north}
    top_check_port_places $lanes
    check_layers M7 M9
    check_blockages
    top_check_supplies
    set chains {}
    for {set bit 0} {$bit < 32} {incr bit} {
        dict set chains $bit lane
    }
    check_scan_chains [dict merge $chains {32 axi_clk 33 core_clk 34 core_clk 35 core_clk}]
}

if {[info procs check_$level] eq ""} {
    puts "FAIL no floorplan check for level $level"
    exit 1
}
check_$level
if {$failures} {
    puts "check: $failures floorplan checks failed"
    exit 1
}
puts "check: every floorplan check passed"
exit 0
