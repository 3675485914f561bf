# Scan chain order by clock leaf

# Read the chain settings
# Each chain keeps the flip-flops, ports and length that stitching gave it,
# and only its order changes.
set reorder_block [ord::get_db_block]
set reorder_chains $::env(SCAN_CHAINS)
set reorder_domains $::env(SCAN_DOMAINS)

proc reorder_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc reorder_is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc reorder_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc reorder_port_xy {port} {
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find each domain's root net
# The roots are found as scan_stitch.tcl finds them.
set reorder_root_nets {}
dict for {domain root} $reorder_domains {
    if {[string match inst:* $root]} {
        set pattern [string range $root 5 end]
        set matches {}
        foreach inst [$reorder_block getInsts] {
            if {[string match $pattern [$inst getName]]} {
                lappend matches $inst
            }
        }
        if {[llength $matches] != 1} {
            error "reorder: domain $domain root $pattern matches [llength $matches] instances"
        }
        foreach iterm [[lindex $matches 0] getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set reorder_root_nets [[$iterm getNet] getName] $domain
            }
        }
    } else {
        set port [$reorder_block findBTerm $root]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "reorder: domain $domain root port $root not found"
        }
        dict set reorder_root_nets [[$port getNet] getName] $domain
    }
}

# Trace a clock net back to the roots it comes from
# As in stitching, a clock gate is followed through its clock input only.
set reorder_net_domains {}
proc reorder_trace {net depth} {
    global reorder_root_nets reorder_net_domains
    set name [$net getName]
    if {[dict exists $reorder_root_nets $name]} {
        return [list [dict get $reorder_root_nets $name]]
    }
    if {[dict exists $reorder_net_domains $name]} {
        return [dict get $reorder_net_domains $name]
    }
    if {$depth > 40} {
        error "reorder: clock net $name is more than 40 cells from a root"
    }
    set found {}
    set driver [reorder_driver $net]
    if {$driver ne ""} {
        set cell [$driver getInst]
        set gate [string match ICG* [[$cell getMaster] getName]]
        foreach input [$cell getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {$gate && [[$input getMTerm] getName] ne "CLK"} continue
            foreach domain [reorder_trace [$input getNet] [expr {$depth + 1}]] {
                if {$domain ni $found} {
                    lappend found $domain
                }
            }
        }
    }
    dict set reorder_net_domains $name $found
    return $found
}

# Walk a flip-flop's clock up to its domain root
# The walk passes buffers and clock gates and returns the clock cells from the
# leaf upward, and the domain of the first root net that it meets. Above any
# other cell (a clock mux) the domain is traced as in stitching.
proc reorder_clock_path {inst} {
    global reorder_root_nets
    set cells {}
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        if {[dict exists $reorder_root_nets [$net getName]]} {
            return [list $cells [dict get $reorder_root_nets [$net getName]]]
        }
        set driver [reorder_driver $net]
        if {$driver eq ""} {
            return [list $cells ""]
        }
        set cell [$driver getInst]
        lappend cells [$cell getName]
        if {[llength $cells] > 60} {
            error "reorder: clock of [$inst getName] is more than 60 cells from a root"
        }
        set master [[$cell getMaster] getName]
        if {[reorder_is_buffer $cell]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            return [list $cells [join [reorder_trace $net 0]]]
        }
    }
}

# Trace each chain back from its scan output
# Buffers on a hop are noted, since those that feed only the old scan input
# are removed once the chain is stitched again.
set reorder_flops {}
set reorder_heads {}
set reorder_tails {}
set reorder_hop_buffers {}
foreach {bit domain} $reorder_chains {
    set scan_out [$reorder_block findBTerm "scan_out\[$bit\]"]
    set scan_in [$reorder_block findBTerm "scan_in\[$bit\]"]
    if {$scan_out eq "NULL" || $scan_in eq "NULL" || [$scan_out getNet] eq "NULL"} {
        error "reorder: chain $bit has no scan_in or scan_out"
    }
    set net [$scan_out getNet]
    set load ""
    set flops {}
    while {1} {
        set driver [reorder_driver $net]
        if {$driver eq ""} {
            if {[lsearch -exact [$net getBTerms] $scan_in] < 0} {
                error "reorder: chain $bit starts at net [$net getName], not at scan_in\[$bit\]"
            }
            break
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {![llength $flops]} {
                if {$load eq ""} {
                    error "reorder: scan_out\[$bit\] sits on the last flip-flop's own net"
                }
                dict set reorder_tails $bit $load
            }
            lappend flops [$inst getName]
            set load [$inst findITerm SI]
            set net [$load getNet]
            if {$net eq "NULL"} {
                error "reorder: [$inst getName] has an open SI"
            }
            continue
        }
        if {![reorder_is_buffer $inst]} {
            error "reorder: chain $bit passes [$inst getName] ([[$inst getMaster] getName])"
        }
        dict lappend reorder_hop_buffers $bit [$inst getName]
        set load [$inst findITerm A]
        set net [$load getNet]
    }
    if {![llength $flops]} {
        error "reorder: chain $bit holds no flip-flop"
    }
    set flops [lreverse $flops]
    dict set reorder_heads $bit [[[$reorder_block findInst [lindex $flops 0]] findITerm SI] getNet]
    dict set reorder_flops $bit $flops
}

# Group each chain by leaf buffer
# Each chain becomes a tree of its clock cells, with the flip-flops under
# their leaves, and every flip-flop must reach its chain's domain.
proc reorder_location {name} {
    global reorder_block
    return [[$reorder_block findInst $name] getLocation]
}
proc reorder_centre {names} {
    set x 0
    set y 0
    foreach name $names {
        lassign [reorder_location $name] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

# Visit a clock subtree and return its flip-flops in chain order
# Children are taken nearest first from the current position, except the one
# nearest to where the walk must end, which goes last. Flip-flops under one
# leaf follow the same rule one by one.
proc reorder_visit {node position target} {
    global reorder_children reorder_members reorder_node_flops
    set items {}
    foreach flop [dict get $reorder_members $node] {
        lappend items [list flop $flop [reorder_location $flop]]
    }
    foreach child [dict get $reorder_children $node] {
        lappend items [list node $child [reorder_centre [dict get $reorder_node_flops $child]]]
    }
    set last ""
    if {[llength $items] > 1} {
        set best ""
        foreach item $items {
            set distance [reorder_distance [lindex $item 2] $target]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set last $item
            }
        }
        set items [lsearch -all -inline -not -exact $items $last]
    }
    set ordered {}
    set here $position
    while {[llength $items]} {
        set best ""
        foreach item $items {
            set distance [reorder_distance [lindex $item 2] $here]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set next $item
            }
        }
        lappend ordered $next
        set items [lsearch -all -inline -not -exact $items $next]
        set here [lindex $next 2]
    }
    if {$last ne ""} {
        lappend ordered $last
    }
    set order {}
    set here $position
    for {set index 0} {$index < [llength $ordered]} {incr index} {
        lassign [lindex $ordered $index] kind name centre
        if {$kind eq "flop"} {
            lappend order $name
            set here $centre
            continue
        }
        set after [expr {$index + 1 < [llength $ordered] ? [lindex $ordered $index+1 2] : $target}]
        set part [reorder_visit $name $here $after]
        lappend order {*}$part
        set here [reorder_location [lindex $part end]]
    }
    return $order
}

proc reorder_first_stage {name} {
    return [string match *_sync.stage1_q* $name]
}

# Count the hops between two leaves and the chain's wire
proc reorder_measure {order leaves} {
    set between 0
    set wire 0
    for {set index 1} {$index < [llength $order]} {incr index} {
        set previous [lindex $order $index-1]
        set current [lindex $order $index]
        if {[dict get $leaves $previous] ne [dict get $leaves $current]} {
            incr between
        }
        incr wire [reorder_distance [reorder_location $previous] [reorder_location $current]]
    }
    return [list $between [ord::dbu_to_microns $wire]]
}

set reorder_orders {}
set reorder_figures {}
foreach {bit domain} $reorder_chains {
    set flops [dict get $reorder_flops $bit]
    set reorder_children [dict create "" {}]
    set reorder_members [dict create "" {}]
    set reorder_node_flops [dict create]
    set leaves {}
    foreach flop $flops {
        lassign [reorder_clock_path [$reorder_block findInst $flop]] cells found
        if {$found ne $domain} {
            error "reorder: $flop on chain $bit is clocked from domain '$found', not $domain"
        }
        dict set leaves $flop [lindex $cells 0]
        set parent ""
        foreach cell [lreverse $cells] {
            if {![dict exists $reorder_children $cell]} {
                dict set reorder_children $cell {}
                dict set reorder_members $cell {}
                dict lappend reorder_children $parent $cell
            }
            dict lappend reorder_node_flops $cell $flop
            set parent $cell
        }
        dict lappend reorder_members $parent $flop
    }
    set start [reorder_port_xy [$reorder_block findBTerm "scan_in\[$bit\]"]]
    set end [reorder_port_xy [$reorder_block findBTerm "scan_out\[$bit\]"]]
    set order [reorder_visit "" $start $end]
    if {[lsort $order] ne [lsort $flops]} {
        error "reorder: chain $bit lost or gained flip-flops in the new order"
    }

    # Keep a synchronizer first stage off the chain end
    # It trades places with the nearest flip-flop before it that is no first
    # stage, which stays under the same leaf wherever the leaf has one.
    set last [expr {[llength $order] - 1}]
    if {[reorder_first_stage [lindex $order $last]]} {
        set swap $last
        while {$swap > 0 && [reorder_first_stage [lindex $order $swap]]} {
            incr swap -1
        }
        if {[reorder_first_stage [lindex $order $swap]]} {
            error "reorder: chain $bit holds only synchronizer first stages"
        }
        set keep [lindex $order $swap]
        lset order $swap [lindex $order $last]
        lset order $last $keep
    }
    dict set reorder_orders $bit $order
    dict set reorder_figures $bit [list {*}[reorder_measure $flops $leaves] {*}[reorder_measure $order $leaves] \
        [llength [lsort -unique [dict values $leaves]]]]
}

# Stitch each chain in its new order
# The first flip-flop takes the net from scan_in, and scan_out gets a buffer
# of its own from the new last flip-flop's QN. The old path to scan_out is
# left in place: a buffer on it may also drive functional logic (in L8 one
# fed the inverter after u_read_gray_sync.q[1], and moving it broke the
# function), and the buffers that serve only the scan path are removed below.
proc reorder_functional_pins {} {
    global reorder_block reorder_hop_buffers
    set skipped {}
    dict for {bit names} $reorder_hop_buffers {
        foreach name $names {
            dict set skipped $name 1
        }
    }
    set pins {}
    foreach inst [$reorder_block getInsts] {
        if {[dict exists $skipped [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
            set net [$iterm getNet]
            dict set pins [$inst getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    return $pins
}
set reorder_before [reorder_functional_pins]

set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::env(CTS_FLAVOUR)]
if {$port_master eq "NULL"} {
    error "reorder: no BUFx2 of flavour $::env(CTS_FLAVOUR)"
}
foreach {bit domain} $reorder_chains {
    set order [dict get $reorder_orders $bit]
    foreach name $order {
        [[$reorder_block findInst $name] findITerm SI] disconnect
    }
    set scan_out [$reorder_block findBTerm "scan_out\[$bit\]"]
    $scan_out disconnect
    set port_buffer [odb::dbInst_create $reorder_block $port_master scan_out_buffer_$bit]
    lassign [reorder_port_xy $scan_out] port_x port_y
    set core [$reorder_block getCoreArea]
    set port_x [expr {min(max($port_x, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
    set port_y [expr {min(max($port_y, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
    $port_buffer setLocation $port_x $port_y
    $port_buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $reorder_block scan_out_buffer_${bit}_net]
    [$port_buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    set tail [$port_buffer findITerm A]
    set previous [dict get $reorder_heads $bit]
    foreach name $order {
        set inst [$reorder_block findInst $name]
        [$inst findITerm SI] connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $reorder_block "scan_reorder_${bit}_[$inst getId]"]
            $qn connect $previous
        }
    }
    $tail connect $previous
}

# Remove hop buffers left without loads
set removed 0
set again 1
while {$again} {
    set again 0
    dict for {bit names} $reorder_hop_buffers {
        set kept {}
        foreach name $names {
            set inst [$reorder_block findInst $name]
            if {$inst eq "NULL"} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
                lappend kept $name
                continue
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set again 1
        }
        dict set reorder_hop_buffers $bit $kept
    }
}

# Check that no pin but the scan inputs changed its net
set reorder_after [reorder_functional_pins]
set reorder_changed 0
dict for {pin net} $reorder_before {
    if {![dict exists $reorder_after $pin] || [dict get $reorder_after $pin] ne $net} {
        puts "reorder: $pin moved from $net"
        incr reorder_changed
    }
}
if {$reorder_changed} {
    error "reorder: $reorder_changed functional pins changed their nets"
}

# Trace the chains again and write the report
# The report has the columns of the placement's chain report, which the scan
# shift simulation reads.
set file [open $::env(REPORTS_DIR)/5_scan_chains.txt w]
puts $file [format "%-6s %-10s %7s  %-50s %s" chain domain length first last]
foreach {bit domain} $reorder_chains {
    set order [dict get $reorder_orders $bit]
    set net [[$reorder_block findBTerm "scan_out\[$bit\]"] getNet]
    set traced {}
    while {1} {
        set driver [reorder_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend traced [$inst getName]
            set net [[$inst findITerm SI] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    if {[lreverse $traced] ne $order} {
        error "reorder: chain $bit does not trace back in its new order"
    }
    puts $file [format "%-6s %-10s %7d  %-50s %s" $bit $domain [llength $order] [lindex $order 0] [lindex $order end]]
    lassign [dict get $reorder_figures $bit] before before_wire after after_wire leaves
    puts [format "reorder: chain %s (%s) %d flip-flops under %d leaves, hops between leaves %d -> %d, wire %.0f -> %.0f um" \
        $bit $domain [llength $order] $leaves $before $after $before_wire $after_wire]
}
close $file
puts "reorder: $removed hop buffers removed, chains listed in $::env(REPORTS_DIR)/5_scan_chains.txt"
