# Functional ECO: netlist patch on release 1.1's routed top

source $::env(ECO_PLAN)
foreach lib $::env(SS_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc must_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco_patch: no instance $name in the database"
    }
    return $inst
}

proc must_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "eco_patch: no master $name"
    }
    return $master
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        return "NULL"
    }
    return $net
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Record the start database
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getLocation]
}
puts "eco_patch: [dict size $start_cells] cells in the start database"

# Free the fill
# Fillers cover every free site of the routed database. They go here and the
# final stage fills the rows again.
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "eco_patch: $fillers fillers removed"

# Record each top chain in order
# A hop runs from a flip-flop's QN through buffers, inverters and lockup
# latches to the next SI pin or scan output.
proc hop_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI"} {
                lappend sinks [list iterm $iterm]
            } elseif {[is_buffer $inst] || ([string match DLL* $master] && $pin eq "D")} {
                set out [output_iterm $inst]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend sinks [list bterm $bterm]
            }
        }
    }
    return $sinks
}

proc walk_chain {chain} {
    set bterm [$::block findBTerm "scan_in\[$chain\]"]
    set sinks [hop_sinks [$bterm getNet]]
    set members {}
    while {[llength $sinks] == 1 && [lindex $sinks 0 0] eq "iterm"} {
        set inst [[lindex $sinks 0 1] getInst]
        lappend members $inst
        set qn [$inst findITerm QN]
        set sinks [hop_sinks [$qn getNet]]
    }
    if {[llength $sinks] != 1 || [[lindex $sinks 0 1] getName] ne "scan_out\[$chain\]"} {
        error "eco_patch: chain $chain does not end on scan_out\[$chain\] after [llength $members] flip-flops"
    }
    return $members
}

set chain_of [dict create]
set chain_domain [dict create]
foreach {chain domain} $::env(ECO_TOP_CHAINS) {
    dict set chain_domain $chain $domain
    set members [walk_chain $chain]
    foreach inst $members {
        dict set chain_of [$inst getName] $chain
    }
    dict set chain_length $chain [llength $members]
    puts "eco_patch: chain $chain ($domain) holds [llength $members] flip-flops"
}

# Create the new registers as scan flip-flops
set scan_master [must_master $::env(ECO_SCAN_MASTER)]
set new_nets [dict create]
set new_cells {}
set added_registers {}
foreach entry $eco_added {
    lassign $entry name qn_net
    set inst [odb::dbInst_create $block $scan_master [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco_patch: cannot create $name"
    }
    set net [odb::dbNet_create $block "eco12_net_[llength $new_cells]_q"]
    [$inst findITerm QN] connect $net
    dict set new_nets $qn_net $net
    lappend new_cells $inst
    lappend added_registers $inst
}

# Find the database net of a cone input
proc input_net {reference} {
    lassign [split $reference " "] kind target
    switch $kind {
        pin - gate {
            set slash [string last / $target]
            set inst [must_inst [string range $target 0 [expr {$slash - 1}]]]
            set iterm [$inst findITerm [string range $target [expr {$slash + 1}] end]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "eco_patch: $target has no net"
            }
            return $net
        }
        port {
            set bterm [$::block findBTerm $target]
            if {$bterm eq "NULL"} {
                error "eco_patch: no port $target"
            }
            set net [$bterm getNet]
            # take the port buffer's output, as the logic does
            set loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} {
                    return [[output_iterm $buffer] getNet]
                }
            }
            return $net
        }
        default {
            error "eco_patch: cone input $reference of unknown kind"
        }
    }
}

proc cone_net {name} {
    if {[dict exists $::new_nets $name]} {
        return [dict get $::new_nets $name]
    }
    if {[dict exists $::eco_inputs $name]} {
        set net [input_net [dict get $::eco_inputs $name]]
    } else {
        set net [odb::dbNet_create $::block "eco12_net_[dict size $::new_nets]"]
    }
    dict set ::new_nets $name $net
    return $net
}

# Copy the cones' gates
foreach entry $eco_gates {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [must_master $master] [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco_patch: cannot create $name"
    }
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco_patch: $master has no pin $pin"
        }
        $iterm connect [cone_net $net]
    }
    lappend new_cells $inst
}
puts "eco_patch: [llength $new_cells] cells created, [dict size $new_nets] nets joined or created"

# Connect each register's D to its new cone
set dead_nets {}
set dead_names {}
foreach entry $eco_roots {
    lassign $entry name net
    set inst [must_inst $name]
    set d [$inst findITerm D]
    set old [$d getNet]
    if {$old ne "NULL"} {
        $d disconnect
        lappend dead_nets $old
        lappend dead_names [$old getName]
    }
    $d connect [cone_net $net]
}

# Take the removed registers out of their chains
set removed_registers {}
foreach name $eco_removed {
    set inst [must_inst $name]
    set si [[$inst findITerm SI] getNet]
    set qn [[$inst findITerm QN] getNet]
    foreach entry [hop_sinks $qn] {
        set sink [lindex $entry 1]
        lappend dead_nets [$sink getNet]
        lappend dead_names [[$sink getNet] getName]
        $sink disconnect
        $sink connect $si
    }
    if {[dict exists $chain_of $name]} {
        set chain [dict get $chain_of $name]
        dict incr chain_length $chain -1
        dict unset chain_of $name
    }
    foreach iterm [$inst getITerms] {
        set net [signal_net $iterm]
        if {$net ne "NULL"} {
            $iterm disconnect
            lappend dead_nets $net
            lappend dead_names [$net getName]
        }
    }
    lappend removed_registers $name
    odb::dbInst_destroy $inst
}

# Remove the gates that drive nothing any more
proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}

proc sweep {work} {
    set removed {}
    while {[llength $work]} {
        set work [lassign $work net]
        if {[catch {$net getName}] || [has_loads $net]} continue
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        foreach inst $drivers {
            if {[[$inst getMaster] isBlock] || [string match *DFF* [[$inst getMaster] getName]] || \
                    [string match SDF* [[$inst getMaster] getName]] || [string match ICG* [[$inst getMaster] getName]]} {
                error "eco_patch: [$inst getName] would be left driving nothing"
            }
            set live 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
                    set live 1
                }
            }
            if {$live} continue
            foreach iterm [$inst getITerms] {
                set input [signal_net $iterm]
                if {$input ne "NULL" && ![$iterm isOutputSignal]} {
                    lappend work $input
                }
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    return $removed
}

proc destroy_empty {names} {
    foreach name [lsort -unique $names] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

set removed_cells [concat $removed_registers [sweep $dead_nets]]
puts "eco_patch: [llength $removed_cells] cells removed ([llength $removed_registers] registers)"

# Place each new cell at the middle of the cells that it joins
# Nets of more than 40 pins (reset, scan enable) pull every cell to the
# middle of the band, so they are left out.
proc neighbours {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        set net [signal_net $iterm]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst} {
                lappend result $cell
            }
        }
    }
    return $result
}

set placed [dict create]
foreach inst $new_cells {
    dict set placed [$inst getName] 0
}
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $new_cells {
        set x 0.0
        set y 0.0
        set count 0
        foreach cell [neighbours $inst] {
            set name [$cell getName]
            if {[dict exists $placed $name] && ![dict get $placed $name]} continue
            lassign [$cell getLocation] cx cy
            set x [expr {$x + $cx}]
            set y [expr {$y + $cy}]
            incr count
        }
        if {$count} {
            $inst setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $new_cells {
    if {![dict get $placed [$inst getName]]} {
        error "eco_patch: [$inst getName] joins no placed cell"
    }
}

# Legalize the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    if {$status ni {LOCKED FIRM COVER}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst $status
    }
}
set padded [get_cells -quiet [lmap inst $new_cells {string map {\\ {}} [$inst getName]}]]
set_placement_padding -instances $padded -left 1 -right 1
puts "eco_patch: [llength $padded] of [llength $new_cells] new cells keep a site free on each side"
detailed_placement
foreach {inst status} $locked {
    $inst setPlacementStatus $status
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [$inst getLocation]} {
        incr moved
    }
}
check_placement -verbose
puts "eco_patch: new cells legalized, $moved start cells moved"

# Stitch each new register into the nearest chain of its clock
# The new registers are all on core_clk, and each follows the nearest flip-flop
# of a core_clk chain, which may be a new register placed before it.
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set stitched {}
foreach inst $added_registers {
    set best ""
    set best_distance 0
    dict for {name chain} $chain_of {
        if {[dict get $chain_domain $chain] ne $::env(ECO_DOMAIN)} continue
        set other [$block findInst $name]
        set d [distance $inst $other]
        if {$best eq "" || $d < $best_distance} {
            set best $other
            set best_distance $d
        }
    }
    set chain [dict get $chain_of [$best getName]]
    set qn [[$best findITerm QN] getNet]
    set sinks [hop_sinks $qn]
    if {[llength $sinks] != 1} {
        error "eco_patch: [$best getName] leads to [llength $sinks] scan sinks"
    }
    set sink [lindex $sinks 0 1]
    lappend dead_nets [$sink getNet]
    lappend dead_names [[$sink getNet] getName]
    $sink disconnect
    $sink connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $qn
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    dict set chain_of [$inst getName] $chain
    dict incr chain_length $chain
    lappend stitched [format "%-48s chain %s after %s (%.1f um)" [$inst getName] $chain [$best getName] \
        [expr {$best_distance / 1000.0}]]
}

# Hang each new register on the nearest leaf of its clock
# A leaf is a clock net driven by a buffer of the register tree. It takes a
# new sink while it stays within ECO_LEAF_SINKS.
set leaf_report {}
foreach inst $added_registers {
    set best ""
    set best_distance 0
    dict for {name chain} $chain_of {
        if {[dict get $chain_domain $chain] ne $::env(ECO_DOMAIN)} continue
        set other [$block findInst $name]
        if {$other eq $inst || [lsearch -exact $added_registers $other] >= 0} continue
        set net [[$other findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        if {[llength [$net getITerms]] - 1 >= $::env(ECO_LEAF_SINKS)} continue
        set d [distance $inst $other]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
            set best_driver $driver
        }
    }
    if {$best eq ""} {
        error "eco_patch: no leaf of $::env(ECO_DOMAIN) with room for [$inst getName]"
    }
    [$inst findITerm CLK] connect $best
    lappend leaf_report [format "%-48s leaf %s (%d sinks), %.1f um from a sink" [$inst getName] [$best getName] \
        [expr {[llength [$best getITerms]] - 1}] [expr {$best_distance / 1000.0}]]
}
global_connect

# Remove the buffers of the hops that the new registers split
set swept [sweep $dead_nets]
set removed_cells [concat $removed_cells $swept]
destroy_empty $dead_names
puts "eco_patch: [llength $swept] more cells removed after stitching"

# Nets to route again: every net of a new cell, and every net that lost a pin
set touched {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [signal_net $iterm]
        if {$net ne "NULL"} {
            lappend touched [$net getName]
        }
    }
}
foreach name $dead_names {
    if {[$block findNet $name] ne "NULL"} {
        lappend touched $name
    }
}
set touched [lsort -unique $touched]
set file [open $reports/eco_touched_nets.txt w]
puts $file [join $touched \n]
close $file
puts "eco_patch: [llength $touched] nets changed"

# Mark the new cells, for the repair and routing stages
foreach inst $new_cells {
    odb::dbBoolProperty_create $inst eco_new 1
}

# Reports
# Walk every chain again, which also checks that each still ends on its
# scan output, and write the report in the chain stage's form
set file [open $reports/eco_scan_chains.txt w]
puts $file [format "%-6s %-11s %6s  %-50s %s" chain domain length first last]
foreach {chain domain} $::env(ECO_TOP_CHAINS) {
    set members [walk_chain $chain]
    if {[llength $members] != [dict get $chain_length $chain]} {
        error "eco_patch: chain $chain holds [llength $members] flip-flops, [dict get $chain_length $chain] expected"
    }
    foreach inst $members {
        if {[[[$inst findITerm CLK] getNet] getSigType] ne "CLOCK"} {
            error "eco_patch: [$inst getName] on chain $chain has no clock net"
        }
    }
    puts $file [format "%-6s %-11s %6d  %-50s %s" $chain $domain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    puts "eco_patch: chain $chain ($domain) now holds [llength $members] flip-flops"
}
close $file
set file [open $reports/eco_cells.txt w]
foreach inst $new_cells {
    puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed_cells {
    puts $file "removed $name"
}
close $file
set file [open $reports/eco_scan_clock.txt w]
puts $file [join $stitched \n]
puts $file [join $leaf_report \n]
close $file
foreach line [concat $stitched $leaf_report] {
    puts "eco_patch: $line"
}
puts "eco_patch: [llength $new_cells] cells added, [llength $removed_cells] removed, $moved start cells moved"

write_db $::env(ECO_OUTPUT)
