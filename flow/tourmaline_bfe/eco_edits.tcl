# Top ECO edits on the routed database
# Sourced by eco.tcl. Each edit is made in the database, and the nets it
# makes get placement estimates at once, so that the session times them with
# wires; the routed nets keep their extracted parasitics.

# Name a new cell and its net
proc eco_new_name {kind} {
    set block [ord::get_db_block]
    while 1 {
        incr ::eco_serial
        set name eco_${kind}_$::eco_serial
        if {[$block findInst $name] eq "NULL" && [$block findNet ${name}_net] eq "NULL"} {
            return $name
        }
    }
}

# Estimate the wires of a net that an edit made or changed
proc eco_estimate {net} {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
}

# Move a slew buffer's point on a lane or an SRAM, or in the channel beside
# one, past the block's nearer edge, north or south
# Legalization would otherwise put the cell in the channel beside the block,
# where T11's first ECO stage could not route a halfway buffer's net on M2
# clear of lane 1's blockage in three rounds. 3 um clears the channel rows.
proc eco_outside_blocks {x y {depth 0}} {
    set x [expr {int($x)}]
    set y [expr {int($y)}]
    if {$depth > 3} {
        return [list $x $y]
    }
    set margin [expr {3 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x <= [$box xMin] - $margin || $x >= [$box xMax] + $margin
                || $y <= [$box yMin] || $y >= [$box yMax]} continue
        set moves {}
        if {[$box yMax] + $margin < [$die yMax]} {
            lappend moves [list [expr {[$box yMax] - $y}] [expr {[$box yMax] + $margin}]]
        }
        if {[$box yMin] - $margin > [$die yMin]} {
            lappend moves [list [expr {$y - [$box yMin]}] [expr {[$box yMin] - $margin}]]
        }
        if {![llength $moves]} continue
        set new_y [lindex [lsort -real -index 0 $moves] 0 1]
        puts [format "eco: (%.1f, %.1f) um is on or beside %s, moved to (%.1f, %.1f) um" \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $new_y]]
        return [eco_outside_blocks $x $new_y [expr {$depth + 1}]]
    }
    return [list $x $y]
}

# Put a buffer between a net and some of its loads
# x and y in database units. The buffer's output net gets the loads and the
# net's signal type. Returns the buffer.
proc eco_buffer {net iterms master_name kind x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    if {$kind in {slew setup}} {
        lassign [eco_outside_blocks $x $y] x y
    }
    set name [eco_new_name $kind]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType [$net getSigType]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    eco_estimate $output
    return $buffer
}

# Return the driving instance terminal of a net, or NULL
proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc eco_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Late slew at a pin, in ps (the property is in the SDC's unit)
proc eco_pin_slew {name} {
    return [get_property [get_pins $name] slew_max]
}

# List the partition input pins over a slew limit
# The lane views give their inputs no slew limit, so neither repair_design
# nor sign-off sees a slow partition pin, while the lane was signed off
# behind a BUFx2 at every input. The inputs matching a pattern are held to
# the limit given.
proc eco_partition_violators {pattern limit_ps} {
    set pins {}
    foreach pin [get_pins -quiet $pattern] {
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        set lib_pin [lindex [get_lib_pins -quiet [get_property $cell ref_name]/[get_property $pin lib_pin_name]] 0]
        if {$lib_pin ne "" && [get_property $lib_pin is_clock]} continue
        # scan_clk is a clock in shift only, so the Liberty does not mark it
        if {[string match *clk* [get_property $pin lib_pin_name]]} continue
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $limit_ps} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}

# List the pins over their slew limit, from the timer's own report
proc eco_slew_violators {file} {
    report_check_types -max_slew -violators > $file
    set handle [open $file r]
    set text [read $handle]
    close $handle
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            if {$pin ni $pins} {
                lappend pins $pin
            }
        } elseif {[string match *VIOLATED* $line]} {
            error "eco: unread line in $file: $line"
        }
    }
    return $pins
}

# Return the next larger drive of a cell's family, or an empty string
# Families share the name up to the drive (NAMExDRIVE_ASAP7_75t_VT); the
# barred cells are left out, and the smallest drive at least twice the
# present one wins, else the largest.
proc eco_larger_cell {master_name} {
    set pattern {^(.+)x([0-9]+)(p[0-9]+)?(f?)_(ASAP7_75t_[A-Z]+)$}
    if {![regexp $pattern $master_name -> base whole part fast suffix]} {
        return ""
    }
    set drive [eco_drive $whole $part]
    set best ""
    set largest ""
    set largest_drive $drive
    foreach cell [get_lib_cells */${base}x*_$suffix] {
        set name [get_property $cell name]
        if {![regexp $pattern $name -> b w p f s] || $b ne $base || $s ne $suffix} continue
        set barred 0
        foreach barred_pattern $::env(DONT_USE_CELLS) {
            if {[string match $barred_pattern $name]} {
                set barred 1
            }
        }
        if {$barred} continue
        set d [eco_drive $w $p]
        if {$d <= $drive} continue
        if {$d >= 2 * $drive && ($best eq "" || $d < $best_drive)} {
            set best $name
            set best_drive $d
        }
        if {$d > $largest_drive} {
            set largest $name
            set largest_drive $d
        }
    }
    return [expr {$best ne "" ? $best : $largest}]
}

proc eco_drive {whole part} {
    return [expr {$part eq "" ? double($whole) : double("$whole.[string range $part 1 end]")}]
}

# Repair the slews that repair_design leaves
# repair_design judges a routed net by its own estimate, which can pass a net
# whose extracted wires fail, and it leaves nets under case analysis alone
# (test_mode and scan_en in the functional mode). A net whose failing load
# lies far from its driver gets a buffer halfway, driving the loads near
# that load; a short net gets a larger driver, or a buffer at the failing
# loads where the driver is the largest of its family.
proc eco_repair_slews {reports stage split_um buffer_cell partition_pattern partition_limit_ps} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set limit_ps 320.0
    for {set round 1} {$round <= 4} {incr round} {
        set pins [eco_slew_violators $reports/${stage}_slew_$round.txt]
        set partition_pins [eco_partition_violators $partition_pattern $partition_limit_ps]
        puts "eco: slew round $round, [llength $pins] pins over the limit, [llength $partition_pins] partition inputs over $partition_limit_ps ps"
        lappend pins {*}$partition_pins
        if {![llength $pins]} break
        set done {}
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                puts "eco: $name is no instance pin, left"
                continue
            }
            set sta_net [get_nets -of_objects $pin]
            set net_name [get_full_name $sta_net]
            if {$net_name in $done} continue
            lappend done $net_name
            set net [sta::sta_to_db_net $sta_net]
            if {$net eq "NULL" || $net eq ""} {
                error "eco: no database net for $net_name"
            }
            set driver [eco_driver $net]
            if {$driver eq "NULL"} {
                puts "eco: $net_name has no driving cell, left"
                continue
            }
            lassign [eco_location $driver] dx dy
            set failing {}
            set far 0
            set far_iterm NULL
            foreach iterm [$net getITerms] {
                if {$iterm eq $driver} continue
                set load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                set load_limit [expr {[string match $partition_pattern $load] ? $partition_limit_ps : $limit_ps}]
                if {[eco_pin_slew $load] <= $load_limit} continue
                lappend failing $iterm
                lassign [eco_location $iterm] lx ly
                set distance [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]
                if {$distance > $far} {
                    set far $distance
                    set far_iterm $iterm
                }
            }
            set driver_name [[$driver getInst] getName]
            set master_name [[[$driver getInst] getMaster] getName]
            if {$far_iterm ne "NULL" && $far > $split_um} {
                # Split the wire: a buffer halfway to the far load, for the
                # loads within a third of that distance of it
                lassign [eco_location $far_iterm] fx fy
                set group {}
                foreach iterm [$net getITerms] {
                    if {$iterm eq $driver} continue
                    lassign [eco_location $iterm] lx ly
                    if {(abs($lx - $fx) + abs($ly - $fy)) / double($dbu) <= $far / 3.0} {
                        lappend group $iterm
                    }
                }
                set buffer [eco_buffer $net $group $buffer_cell slew \
                    [expr {($dx + $fx) / 2}] [expr {($dy + $fy) / 2}]]
                eco_estimate $net
                puts [format "eco: %s, %d loads %.0f um from %s, buffered halfway by %s" \
                    $net_name [llength $group] $far $driver_name [$buffer getName]]
                continue
            }
            set larger [eco_larger_cell $master_name]
            if {$larger ne ""} {
                replace_cell [get_cells $driver_name] [lindex [get_lib_cells */$larger] 0]
                puts "eco: $net_name, $driver_name resized from $master_name to $larger"
            } elseif {[llength $failing]} {
                set sx 0
                set sy 0
                foreach iterm $failing {
                    lassign [eco_location $iterm] lx ly
                    set sx [expr {$sx + $lx}]
                    set sy [expr {$sy + $ly}]
                }
                set count [llength $failing]
                set buffer [eco_buffer $net $failing $buffer_cell slew [expr {$sx / $count}] [expr {$sy / $count}]]
                eco_estimate $net
                puts "eco: $net_name, $count failing loads of $driver_name ($master_name) buffered by [$buffer getName]"
            } else {
                puts "eco: $net_name, driver $driver_name ($master_name) over the limit and no larger cell, left"
            }
        }
    }
    set left [llength [eco_slew_violators $reports/${stage}_slew_left.txt]]
    set partition_left [llength [eco_partition_violators $partition_pattern $partition_limit_ps]]
    puts "eco: $left pins over the slew limit and $partition_left partition inputs over $partition_limit_ps ps after the targeted repair"
    incr left $partition_left
    return $left
}

# Split the long wires of the setup paths left below zero slack
# repair_timing resizes cells and buffers fanouts, but it left a long wire
# between two repeaters alone: in T46's first touch-up stage the path from
# lane 7's scan_out[1] to the west port scan_out[29] stayed at -4.7 ps once
# extracted, its last repeater (x 158 um) driving 157 um of wire to the port
# buffer at the west edge, 108.6 ps for that stage. On each of the worst
# paths still below zero, every net whose driver lies more than split_um
# from the path's load gets a buffer halfway, for that load alone. Returns
# the number of buffers.
proc eco_split_setup_wires {corner split_um buffer_cell count} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set done {}
    set added 0
    set path_ends [find_timing_paths -path_delay max -scenes $corner -group_path_count $count \
        -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    foreach path_end $path_ends {
        # The points begin with the launching clock's network, which stays
        # as it is: the data path begins at the startpoint.
        set start [get_full_name [get_property $path_end startpoint]]
        set started 0
        set driver ""
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {!$started} {
                set started [expr {[get_full_name $pin] eq $start}]
                if {!$started || [sta::Pin_is_top_level_port $pin]} continue
            }
            if {[sta::Pin_is_top_level_port $pin]} {
                set driver ""
                continue
            }
            if {[get_property $pin direction] eq "output"} {
                set driver $pin
                continue
            }
            if {$driver eq ""} continue
            set driver_name [get_full_name $driver]
            set driver_iterm [sta::sta_to_db_pin $driver]
            set load_iterm [sta::sta_to_db_pin $pin]
            set driver ""
            if {$driver_iterm in {NULL ""} || $load_iterm in {NULL ""}} continue
            set net [$load_iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $done} continue
            lassign [eco_location $driver_iterm] dx dy
            lassign [eco_location $load_iterm] lx ly
            set distance [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]
            if {$distance <= $split_um} continue
            lappend done [$net getName]
            set buffer [eco_buffer $net [list $load_iterm] $buffer_cell setup \
                [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]]
            eco_estimate $net
            incr added
            puts [format "eco: %s, %.0f um from %s to %s on a path at %.1f ps, buffered halfway by %s" \
                [$net getName] $distance $driver_name [get_full_name $pin] [get_property $path_end slack] \
                [$buffer getName]]
        }
    }
    return $added
}

# List the hold endpoints below a slack, from the timer's own report
proc eco_hold_violators {file slack_ps} {
    report_checks -path_delay min -slack_max $slack_ps -group_path_count 1000 -endpoint_path_count 1 \
        -format end > $file
    set handle [open $file r]
    set text [read $handle]
    close $handle
    set ends {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin _ _ slack]} {
            dict set ends $pin $slack
        } elseif {[regexp {^(\S+) \((output|input)\)\s} $line -> port]} {
            dict set ends $port port
        }
    }
    return $ends
}

# Mend the hold endpoints that repair_timing leaves (RSZ-0064)
# Each gets a delay buffer right at its pin, one more a round while it fails.
proc eco_repair_holds {reports stage margin_ps hold_cell} {
    set block [ord::get_db_block]
    set left {}
    for {set round 1} {$round <= 4} {incr round} {
        set ends [eco_hold_violators $reports/${stage}_hold_left_$round.txt $margin_ps]
        set pins {}
        dict for {pin slack} $ends {
            if {$slack eq "port"} {
                puts "eco: hold at port $pin is below the margin, left to repair_timing"
                continue
            }
            lappend pins $pin
        }
        puts "eco: hold round $round, [llength $pins] endpoints below $margin_ps ps"
        set left $pins
        if {![llength $pins]} break
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                error "eco: no pin $name"
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} {
                error "eco: no database pin for $name"
            }
            lassign [eco_location $iterm] x y
            set buffer [eco_buffer [$iterm getNet] [list $iterm] $hold_cell hold $x $y]
            puts [format "eco: %s at %.1f ps, delayed by %s" $name [dict get $ends $name] [$buffer getName]]
        }
    }
    return [llength $left]
}

# Route the changed nets
# The router can stop with DRT-1231 on a pin of an untouched net next to a
# new cell: that net's wires are destroyed as well and the routing runs
# again. Violations that the search and repair leaves are handled twice at
# most as in the route stage's clean-up (route_clean.tcl): the next session
# holds back part of each violation's layer around it, destroys the wires of
# every net that a violation names and routes them globally again
# (eco_cleanup_guides), since on their old guides T60's nets met again in the
# same short. After that every signal net is routed again on its guides. Clock nets keep their
# wires in both: T9's ECO destroyed the trunks that its violations named,
# and the router then left 464 violations between them and the rails.
# Each new routing runs in a new session (eco_resume). The router reads the
# database at its first run in a session only and keeps its own copy after
# that, so a second run in the same session missed the destroyed wires:
# T44's first stage began its second run with the 1,814 violations that the
# first had reached when it stopped, and stalled at 1,972 (T29's at 2,094).
# The round, the clean-ups and the full reroute count across the sessions
# (::route_round, ::cleanups, ::whole).
proc eco_route {reports stage} {
    set block [ord::get_db_block]
    set round $::route_round
    utl::teeFileBegin $reports/${stage}_route_$round.log
    set status [catch {detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1} message]
    utl::teeFileEnd
    incr ::route_round
    if {$status} {
        set file [open $reports/${stage}_route_$round.log r]
        set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
        close $file
        if {$round >= 6 || ![llength $found]} {
            error "eco: detailed routing failed: $message"
        }
        foreach {_ pin} $found {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} {
                set iterm [$block findITerm [string map {\\ {}} $pin]]
            }
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco: no net on $pin"
            }
            set net [$iterm getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr ::rerouted
            puts "eco: $pin has no access point, [$net getName] routed again"
        }
        eco_resume "routing round $round stopped on [expr {[llength $found] / 2}] pins without access point"
    }
    if {![file exists $reports/${stage}_drc.rpt]} {
        error "eco: the router wrote no DRC report"
    }
    set file [open $reports/${stage}_drc.rpt r]
    set text [read $file]
    close $file
    set violations [llength [regexp -all -inline -line {^\s*violation type:} $text]]
    puts "eco: routing round $round left $violations DRC violations"
    if {!$violations} {
        return
    }
    if {$::cleanups < 2} {
        incr ::cleanups
        set ::cleanup_nets {}
        foreach {_ name} [regexp -all -inline {net:(\S+)} $text] {
            if {$name ni $::cleanup_nets} {
                lappend ::cleanup_nets $name
            }
        }
        set ::cleanup_boxes [regexp -all -inline \
            {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text]
        if {[llength $::cleanup_boxes] != 6 * $violations} {
            error "eco: [expr {[llength $::cleanup_boxes] / 6}] boxes read for $violations violations"
        }
        if {[llength $::cleanup_nets]} {
            eco_resume "routing round $round left $violations violations"
        }
    }
    if {$::whole} {
        error "eco: $violations DRC violations after routing every net again, see $reports/${stage}_drc.rpt"
    }
    set ::whole 1
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    set ::rerouted $destroyed
    puts "eco: every signal net routed again on its guides ($destroyed nets)"
    eco_resume "routing round $round left $violations violations after two clean-ups"
}

# Give the nets that the last violations named new global routes
# Each violation's layer, or the metal layers on either side of a violation
# on a cut layer, is held back by ROUTE_CLEANUP_ADJUSTMENT within
# ROUTE_CLEANUP_MARGIN_UM of it. Clock and supply nets keep their wires.
proc eco_cleanup_guides {reports stage} {
    set block [ord::get_db_block]
    foreach {layers adjustment} $::env(GROUTE_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    hold_back_violations $::cleanup_boxes $::env(ROUTE_CLEANUP_MARGIN_UM) $::env(ROUTE_CLEANUP_ADJUSTMENT) \
        "eco: clean-up $::cleanups"
    global_route -start_incremental {*}$::env(GROUTE_ARGS)
    set destroyed 0
    foreach name $::cleanup_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    global_route -end_incremental {*}$::env(GROUTE_ARGS) \
        -congestion_report_file $reports/${stage}_cleanup_${::cleanups}_congestion.rpt
    incr ::rerouted $destroyed
    puts "eco: $destroyed nets named by the violations routed again on new global routes"
    set ::cleanup_nets {}
    set ::cleanup_boxes {}
}
