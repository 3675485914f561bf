# Scan chain stitching

# SCAN_CHAINS lists each chain as a port bit and a clock domain, and
# SCAN_DOMAINS names each domain's root: a clock port, or an instance pattern
# for a clock generated inside the design. The flip-flops of one domain are
# shared among its chains by location, and each chain is ordered by location.
set stitch_block [ord::get_db_block]
set stitch_chains $::env(SCAN_CHAINS)
set stitch_domains $::env(SCAN_DOMAINS)
set stitch_reports $::env(REPORTS_DIR)

# Find each domain's root net
set stitch_root_nets {}
dict for {domain root} $stitch_domains {
    if {[string match inst:* $root]} {
        set pattern [string range $root 5 end]
        set matches {}
        foreach inst [$stitch_block getInsts] {
            if {[string match $pattern [$inst getName]]} {
                lappend matches $inst
            }
        }
        if {[llength $matches] != 1} {
            error "stitch: domain $domain root $pattern matches [llength $matches] instances"
        }
        foreach iterm [[lindex $matches 0] getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set stitch_root_nets [[$iterm getNet] getName] $domain
            }
        }
    } else {
        set port [$stitch_block findBTerm $root]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "stitch: domain $domain root port $root not found"
        }
        dict set stitch_root_nets [[$port getNet] getName] $domain
    }
}

# Trace a clock net back to the roots it comes from
# scan_clk is left out, because it only joins the trees at the clock muxes.
set stitch_net_domains {}
proc stitch_trace {net depth} {
    global stitch_root_nets stitch_net_domains
    set name [$net getName]
    if {[dict exists $stitch_root_nets $name]} {
        return [list [dict get $stitch_root_nets $name]]
    }
    if {[dict exists $stitch_net_domains $name]} {
        return [dict get $stitch_net_domains $name]
    }
    if {$depth > 40} {
        error "stitch: clock net $name is more than 40 cells from a root"
    }
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            set pin [[$input getMTerm] getName]
            if {[string match ICG* $master] && $pin ne "CLK"} continue
            foreach domain [stitch_trace [$input getNet] [expr {$depth + 1}]] {
                if {[lsearch -exact $found $domain] < 0} {
                    lappend found $domain
                }
            }
        }
    }
    dict set stitch_net_domains $name $found
    return $found
}

# Sort the scan flip-flops into domains
set stitch_members {}
foreach domain [dict keys $stitch_domains] {
    dict set stitch_members $domain {}
}
foreach inst [$stitch_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        error "stitch: [$inst getName] has no clock"
    }
    set domains [stitch_trace $clock 0]
    if {[llength $domains] != 1} {
        error "stitch: [$inst getName] is clocked from [llength $domains] domains ($domains)"
    }
    lassign [$inst getLocation] x y
    dict lappend stitch_members [lindex $domains 0] [list [$inst getName] $x $y]
}

# Order flip-flops as a loop from the chain's ports
# The flip-flops are split into two halves across the long side of their
# region. The chain runs away from the ports through one half and back through
# the other, in strips of two rows that alternate direction.
proc stitch_order {members port} {
    set xs [lsort -integer [lmap member $members {lindex $member 1}]]
    set ys [lsort -integer [lmap member $members {lindex $member 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$height >= $width} {
        set along 2
        set across 1
    } else {
        set along 1
        set across 2
    }
    set values [lsort -integer [lmap member $members {lindex $member $across}]]
    set middle [lindex $values [expr {[llength $values] / 2}]]
    set strip [ord::microns_to_dbu 0.54]
    set lows [expr {$along == 2 ? $ys : $xs}]
    set port_position [lindex $port [expr {$along - 1}]]
    set outward [expr {abs($port_position - [lindex $lows 0]) < abs($port_position - [lindex $lows end])}]
    set order {}
    foreach half {0 1} {
        set keyed {}
        foreach member $members {
            set value [lindex $member $across]
            if {($half == 0) != ($value < $middle)} continue
            set position [lindex $member $along]
            set band [expr {$position / $strip}]
            if {($half == 0) != $outward} {
                set band [expr {-$band}]
            }
            if {$band % 2} {
                set value [expr {-$value}]
            }
            lappend keyed [list $band $value [lindex $member 0]]
        }
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend order [lindex $item 2]
        }
    }
    return $order
}

# Share each domain's flip-flops among its chains
# The chains of one domain take equal slices along the domain's long side.
set stitch_chain_flops {}
set domain_chains {}
foreach {bit domain} $stitch_chains {
    if {![dict exists $stitch_domains $domain]} {
        error "stitch: chain $bit names an unknown domain $domain"
    }
    dict lappend domain_chains $domain $bit
}
dict for {domain bits} $domain_chains {
    set members [dict get $stitch_members $domain]
    if {[llength $members] < [llength $bits]} {
        error "stitch: domain $domain has [llength $members] flip-flops for [llength $bits] chains"
    }
    set xs [lsort -integer [lmap member $members {lindex $member 1}]]
    set ys [lsort -integer [lmap member $members {lindex $member 2}]]
    set axis [expr {([lindex $ys end] - [lindex $ys 0]) >= ([lindex $xs end] - [lindex $xs 0]) ? 2 : 1}]
    set sorted [lsort -integer -index $axis $members]
    set count [llength $sorted]
    set chains [llength $bits]
    for {set index 0} {$index < $chains} {incr index} {
        set first [expr {$index * $count / $chains}]
        set last [expr {($index + 1) * $count / $chains - 1}]
        set bit [lindex $bits $index]
        set port [$stitch_block findBTerm "scan_in\[$bit\]"]
        if {$port eq "NULL" || ![llength [$port getBPins]]} {
            error "stitch: scan_in\[$bit\] is not placed"
        }
        set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
        set port_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict set stitch_chain_flops $bit [stitch_order [lrange $sorted $first $last] $port_xy]
    }
}
dict for {domain members} $stitch_members {
    if {[llength $members] && ![dict exists $domain_chains $domain]} {
        error "stitch: domain $domain has [llength $members] flip-flops but no chain"
    }
}

# Keep synchronizer first stages away from the chain ends
# A chain that ends on a first stage would hand an unsynchronized bit to the
# scan output, so such a flip-flop trades places with the one before it.
proc stitch_first_stage {name} {
    return [string match *_sync.stage1_q* $name]
}
dict for {bit order} $stitch_chain_flops {
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [stitch_first_stage [lindex $order $last]]} {
        incr last -1
    }
    if {[stitch_first_stage [lindex $order $last]]} {
        error "stitch: chain $bit holds only synchronizer first stages"
    }
    if {$last != [llength $order] - 1} {
        set keep [lindex $order $last]
        set order [lreplace $order $last $last]
        lappend order $keep
        dict set stitch_chain_flops $bit $order
    }
}

# Drive a scan output from its chain
# The RTL ties each scan output low until the chains are in. The tie goes, and
# a buffer beside the port takes the last flip-flop's output. The port keeps
# its net, because the timer does not follow a port moved to another net.
proc stitch_drive_output {port chain_net} {
    global stitch_block
    set net [$port getNet]
    if {$net eq "NULL"} {
        error "stitch: [$port getName] has no net"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} {
            error "stitch: [$port getName] was driven by [$inst getName] ($master)"
        }
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {![llength [$input getITerms]] && ![llength [$input getBTerms]]} {
                odb::dbNet_destroy $input
            }
        }
    }
    lassign $::env(BUFFER_CELL) cell input_pin output_pin
    set master [[ord::get_db] findMaster $cell]
    set name "[regsub -all {[][]} [$port getName] _]buffer"
    set buffer [odb::dbInst_create $stitch_block $master $name]
    [$buffer findITerm $input_pin] connect $chain_net
    [$buffer findITerm $output_pin] connect $net
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set core [$stitch_block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Stitch each chain
# SDFH has QN only, so each flip-flop's SI takes the QN of the one before it,
# and the data inverts at every stage.
set file [open $stitch_reports/4_scan_chains.txt w]
puts $file [format "%-6s %-10s %7s  %-50s %s" chain domain length first last]
set total 0
foreach {bit domain} $stitch_chains {
    set order [dict get $stitch_chain_flops $bit]
    set scan_in [$stitch_block findBTerm "scan_in\[$bit\]"]
    set scan_out [$stitch_block findBTerm "scan_out\[$bit\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "stitch: chain $bit has no scan_in or scan_out port"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        error "stitch: scan_in\[$bit\] has no net"
    }
    foreach name $order {
        set inst [$stitch_block findInst $name]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $stitch_block "scan_chain_${bit}_[incr total]"]
            $qn connect $previous
        }
    }
    stitch_drive_output $scan_out $previous
    puts $file [format "%-6s %-10s %7d  %-50s %s" $bit $domain [llength $order] [lindex $order 0] [lindex $order end]]
}

# Remove the scan input ties
set removed 0
foreach inst [$stitch_block getInsts] {
    if {![string match scan_tie_* [$inst getName]]} continue
    set net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
        }
    }
    set loads [expr {$net eq "" ? 0 : [llength [$net getITerms]] - 1}]
    if {$loads > 0} {
        error "stitch: [$inst getName] still drives $loads scan inputs"
    }
    odb::dbInst_destroy $inst
    if {$net ne ""} {
        odb::dbNet_destroy $net
    }
    incr removed
}
close $file
puts "stitch: [llength [dict keys $stitch_chain_flops]] chains stitched, $removed scan input ties removed"
puts "stitch: chains listed in $stitch_reports/4_scan_chains.txt"
