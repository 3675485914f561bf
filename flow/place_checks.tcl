# Placement gates

# Read the constraints and stop on a query that matches nothing
# OpenSTA only warns when a get_* query finds no object, and the command then
# applies to fewer objects than written, so every such warning is fatal here.
proc read_constraints {sdc log} {
    puts "gate: reading $sdc"
    utl::teeFileBegin $log
    set status [catch {read_sdc $sdc} message]
    utl::teeFileEnd
    if {$status} {
        error "gate: $sdc does not read: $message"
    }
    set file [open $log r]
    set misses [regexp -all -inline -line {^\[WARNING STA-[0-9]+\] .* not found\.?$} [read $file]]
    close $file
    foreach line $misses {
        puts "gate: $line"
    }
    if {[llength $misses]} {
        error "gate: [llength $misses] constraints in $sdc match nothing"
    }
    puts "gate: every query in $sdc matches"
}

# Stop on unclocked registers, unconstrained endpoints and untimed ports
# check_setup prints nothing when the constraints are complete, so any line
# in its report is a failure. The one allowance is an output that matches
# unstitched and that no path reaches at all: a partition ties its scan
# outputs until the chains are stitched, and its timing view then has no arc
# to them. Once an arc exists the output is checked like any other.
proc check_constraints {report {unstitched {}}} {
    check_setup -verbose > $report
    if {![file exists $report]} {
        error "gate: check_setup wrote no report"
    }
    set file [open $report r]
    set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*$}]
    close $file

    # Sort the report into kept and allowed lines
    set faults {}
    set allowed 0
    set heading {}
    foreach line $lines {
        if {![string match { *} $line]} {
            set heading $line
            lappend faults $line
            continue
        }
        set name [string trim $line]
        set waiting 0
        if {[string match *unconstrained\ endpoint* $heading]} {
            foreach pattern $unstitched {
                if {[string match $pattern $name] && [llength [get_ports -quiet $name]] &&
                    ![llength [find_timing_paths -to [get_ports $name] -unconstrained -path_delay max]]} {
                    set waiting 1
                }
            }
        }
        if {$waiting} {
            incr allowed
        } else {
            lappend faults $line
        }
    }

    # Drop headings whose every item is allowed
    set kept {}
    for {set i 0} {$i < [llength $faults]} {incr i} {
        set line [lindex $faults $i]
        set next [lindex $faults [expr {$i + 1}]]
        if {![string match { *} $line] && [string match *unconstrained\ endpoint* $line] &&
            ($next eq {} || ![string match { *} $next]) && $allowed} {
            continue
        }
        lappend kept $line
    }
    if {$allowed} {
        puts "gate: $allowed unstitched outputs ($unstitched) have no path yet and are allowed"
    }
    foreach line [lrange $kept 0 29] {
        puts "gate: $line"
    }
    if {[llength $kept]} {
        error "gate: check_setup is not clean, see $report"
    }
    puts "gate: check_setup clean"
}

# Stop on a macro outside the core, off the row grid or overlapping another
# A macro must start on a site and have its south or its north edge on a row
# boundary, which lets an SRAM stand flush with the north core edge.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }

    # Check each macro's status and place
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site_width ||
            (([$box yMin] - [$core yMin]) % $row_height && ([$box yMax] - [$core yMin]) % $row_height)} {
            lappend faults "$name at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]) is off the row grid"
        }
    }

    # Check each pair for overlap
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set box [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set other [[lindex $macros $j] getBBox]
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
                [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }

    foreach fault $faults {
        puts "gate: $fault"
    }
    if {[llength $faults]} {
        error "gate: [llength $faults] macro placement faults"
    }
    puts "gate: [llength $macros] macros fixed, inside the core, on the grid and apart"
}

# Stop on a supply pin that is open or on the wrong net
proc check_supplies {} {
    set block [ord::get_db_block]
    set faults {}
    set pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            incr pins
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is open"
            } elseif {[$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }
    foreach fault [lrange $faults 0 19] {
        puts "gate: $fault"
    }
    if {[llength $faults]} {
        error "gate: [llength $faults] of $pins supply pins unconnected"
    }
    if {!$pins} {
        error "gate: no supply pin found"
    }
    puts "gate: $pins supply pins connected"
}
