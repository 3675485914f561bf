# Top clock arrivals across the hierarchy

# Read the lane's register insertion range at its core_clk pin
# The lane view carries the range as min and max clock tree path arcs on the
# pin, in the view's own time unit.
proc lane_insertion_ps {liberty} {
    set file [open $liberty r]
    set text [read $file]
    close $file
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
        error "clocks: no time unit in $liberty"
    }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    set start [string first {pin("core_clk")} $text]
    if {$start < 0} {
        error "clocks: $liberty has no core_clk pin"
    }
    set end [string first {pin(} $text [expr {$start + 1}]]
    set pin [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set range {}
    foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} $side]
        if {![regexp $pattern $pin -> value]} {
            error "clocks: $liberty gives no $side clock tree path at core_clk"
        }
        lappend range [expr {$value * $scale}]
    }
    return $range
}

# Return the mean arrival of a rising clock at a pin, in ps for each corner
proc rising_arrival_ps {pin clock} {
    sta::worst_slack_cmd max
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found $clock]} {
        error "clocks: $clock reaches no rising edge at [get_full_name $pin]"
    }
    return [dict map {corner time} [dict get $found $clock] {sta::time_sta_ui $time}]
}

# List the clock pins of every macro: lanes first, then the SRAMs
proc macro_clock_pins {} {
    set lanes {}
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            set port [lindex [get_lib_pins [$master getName]/[get_property $pin lib_pin_name]] 0]
            if {$port eq "" || ![get_property $port is_clock]} continue
            if {[$master getName] eq "bfe_lane"} {
                if {[get_property $pin lib_pin_name] eq "core_clk"} {
                    lappend lanes $pin
                }
            } else {
                lappend srams $pin
            }
        }
    }
    return [list $lanes $srams]
}

# Write the arrivals and the hierarchy figures of a stage
# Lane registers are taken as the lane pin's arrival plus the view's range.
# Skew counts the top's registers, the SRAM clock pins and the lane registers
# of the same clock.
proc report_hierarchy_clocks {stage reports views} {
    lassign [macro_clock_pins] lanes srams
    if {[llength $lanes] != 8} {
        error "clocks: [llength $lanes] lane core_clk pins found, 8 expected"
    }
    set file [open $reports/${stage}_clock_tree.txt w]
    foreach clock {core_clk axi_clk} {
        lassign [::clock_arrival::measure $clock] name pins means
        if {![dict size $pins]} {
            error "clocks: $clock reaches no register"
        }
        set registers($clock) $pins
    }
    set figures {}
    foreach scene {SS FF} {
        lassign [lane_insertion_ps $views/bfe_lane_$scene.lib] inside_min inside_max
        puts $file [format "lane_view %s insertion_min_ps %.1f insertion_max_ps %.1f" $scene $inside_min $inside_max]
        foreach clock {core_clk axi_clk} {
            set times {}
            dict for {pin corners} $registers($clock) {
                lappend times [sta::time_sta_ui [dict get $corners $scene]]
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $file [format "top_registers %s %s sinks %d min_ps %.1f max_ps %.1f mean_ps %.1f" \
                $clock $scene [llength $times] $low $high $mean]
            set all($clock) $times
        }
        foreach pin $lanes {
            set arrival [dict get [rising_arrival_ps $pin core_clk] $scene]
            set first [expr {$arrival + $inside_min}]
            set last [expr {$arrival + $inside_max}]
            puts $file [format "lane_pin %s %s pin_ps %.1f registers_min_ps %.1f registers_max_ps %.1f" \
                [get_full_name $pin] $scene $arrival $first $last]
            lappend all(core_clk) $first $last
        }
        foreach pin $srams {
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {![dict size $arrivals]} {
                error "clocks: no clock reaches [get_full_name $pin]"
            }
            dict for {clock corners} $arrivals {
                set arrival [sta::time_sta_ui [dict get $corners $scene]]
                puts $file [format "sram_pin %s %s %s arrival_ps %.1f" [get_full_name $pin] $clock $scene $arrival]
                if {[info exists all($clock)]} {
                    lappend all($clock) $arrival
                }
            }
        }
        foreach clock {core_clk axi_clk} {
            set low [tcl::mathfunc::min {*}$all($clock)]
            set high [tcl::mathfunc::max {*}$all($clock)]
            puts $file [format "hierarchy %s %s insertion_min_ps %.1f insertion_max_ps %.1f skew_ps %.1f" \
                $clock $scene $low $high [expr {$high - $low}]]
            dict set figures $clock,$scene [list $high [expr {$high - $low}]]
        }
    }
    close $file

    # Print the figures and compare them with the specification's limits
    set file [open $reports/${stage}_clock_tree.txt r]
    foreach line [split [string trim [read $file]] "\n"] {
        if {![string match sram_pin* $line]} {
            puts "$stage: $line"
        }
    }
    close $file
    foreach {clock insertion skew} {core_clk 595 100 axi_clk 420 80} {
        foreach scene {SS FF} {
            lassign [dict get $figures $clock,$scene] high spread
            set verdict [expr {$high <= $insertion && $spread <= $skew ? "within" : "over"}]
            puts [format "%s: %s at %s %s the limits of %d ps insertion and %d ps skew" \
                $stage $clock $scene $verdict $insertion $skew]
        }
    }
    return $figures
}

# Repair hold with the crossings between core_clk and axi_clk left out
# With both corners in the session, axi_clk's source latency mixes the
# corners and reads 30 to 40 ps late at FF. That over-repairs the paths into
# axi_clk, which cost the AXI read path 50 ps of setup, and under-repairs the
# paths out of it. The stage at FF alone repairs the crossings.
proc repair_hold_within_clocks {margin} {
    set crossings {core_clk axi_clk axi_clk core_clk}
    foreach {from to} $crossings {
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
    repair_timing -hold -hold_margin $margin
    foreach {from to} $crossings {
        unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

# Find the core_clk port registers
# Sign-off holds every register on a port path within 5% of the period of the
# group's mean arrival at each corner. A register that an input reaches (hold
# paths, since the scan inputs' setup paths are false in function) or that
# reaches an output is one. Returns a dict of instance and clock pin.
proc core_port_registers {} {
    set found {}
    set paths {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {[string match *clk* $name] || [string match rx_* $name] || [string match *_rst_n $name]
                || $name in {test_mode scan_en}} continue
        foreach path [find_timing_paths -from $port -path_delay min -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
            lappend paths [get_property $path endpoint]
        }
    }
    foreach port [all_outputs] {
        foreach path [find_timing_paths -to $port -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1000 -unique_paths_to_endpoint] {
            lappend paths [get_property $path startpoint]
        }
    }
    foreach pin $paths {
        if {[get_property $pin is_port]} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        set clock_pin [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK]
        if {[lsort [get_property [get_property $clock_pin clocks] full_name]] ne "core_clk"} continue
        dict set found $inst [$inst findITerm CLK]
    }
    return $found
}

# Bring outlying port registers to their group
# A port register at the far edge of a wide leaf, or on a leaf that the tree
# left early or late, can miss the group's window (u_formatter.beam_tlast_reg
# sat 46 um from its leaf buffer, 50 ps after the mean, in T8). Each one gets
# a leaf buffer of its own beside it. A late one's buffer is fed from the net
# above its leaf, and from one level higher each round while it stays late;
# an early one's from its own leaf, with one more stage each round while it
# stays early. UPDATE is run after each round of edits and must bring the
# parasitics up to date. Returns the number of buffers added.
proc port_arrival_ps {inst corner} {
    return [dict get [rising_arrival_ps [get_pins [$inst getName]/CLK] core_clk] $corner]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc port_leaf {master source iterm} {
    set block [ord::get_db_block]
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block $master port_leaf_[incr ::port_leaves]]
    $buffer setLocation $x [expr {$y + 1000}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block port_leaf_${::port_leaves}_net]
    $net setSigType CLOCK
    $iterm disconnect
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
            $pin connect $source
        } elseif {[$pin isOutputSignal]} {
            $pin connect $net
        }
    }
    $iterm connect $net
    return $buffer
}

proc balance_port_registers {registers window master corner update} {
    set arrival {}
    dict for {inst iterm} $registers {
        dict set arrival $inst [port_arrival_ps $inst $corner]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]
    set pending {}
    dict for {inst time} $arrival {
        if {abs($time - $mean) > $window} {
            dict set pending $inst $time
        }
    }
    set added 0
    set first {}
    for {set round 1} {$round <= 4 && [dict size $pending]} {incr round} {
        dict for {inst time} $pending {
            set iterm [dict get $registers $inst]
            if {![dict exists $first $inst]} {
                set leaf [$iterm getNet]
                set source [expr {$time > $mean ? [input_net [[$leaf getFirstOutput] getInst]] : $leaf}]
                dict set first $inst [port_leaf $master $source $iterm]
                incr added
            } elseif {$time > $mean} {
                set buffer [dict get $first $inst]
                set input [input_net $buffer]
                set upper [input_net [[$input getFirstOutput] getInst]]
                if {$upper eq "NULL" || ![string match BUF* [[[[$input getFirstOutput] getInst] getMaster] getName]]} {
                    dict unset pending $inst
                    continue
                }
                foreach pin [$buffer getITerms] {
                    if {[$pin isInputSignal]} {
                        $pin disconnect
                        $pin connect $upper
                    }
                }
            } else {
                port_leaf $master [$iterm getNet] $iterm
                incr added
            }
        }
        uplevel #0 $update
        set next {}
        dict for {inst time} $pending {
            set after [port_arrival_ps $inst $corner]
            puts [format "clocks: port register %s %.1f ps, %.1f ps after round %d, group mean %.1f ps" \
                [$inst getName] [dict get $arrival $inst] $after $round $mean]
            if {abs($after - $mean) > $window} {
                dict set next $inst $after
            }
        }
        set pending $next
    }
    return $added
}

# Keep the clock trees where they are
# Once the trees are routed globally, a register or clock buffer that the
# legalizer moves has its clock net routed again incrementally, and such
# routes came out far slower than the first ones (T12's repair at global
# routing moved cells by up to 15.8 um and its register leaves went from
# 450 ps to as late as 1,082 ps at SS). Every cell on a clock net keeps its
# place and its master through the repairs, except those that a stage edits
# on purpose. The resizer is kept off them by dont_touch where it runs
# (the database refuses a new master on such a cell, so a stage that edits
# the trees by hand freezes them without it).
proc freeze_clock_cells {{dont_touch 1}} {
    set ::frozen_clock_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                dict set ::frozen_clock_cells [$inst getName] [$inst getMaster]
                break
            }
        }
    }
    # Registers and blocks stay open to the resizer, which buffers the nets at
    # their data pins (RSZ-3006 on a dont_touch register's D pin).
    set buffers {}
    dict for {name master} $::frozen_clock_cells {
        if {![$master isSequential] && ![$master isBlock]} {
            lappend buffers $name
        }
    }
    if {$dont_touch && [llength $buffers]} {
        set_dont_touch [get_cells $buffers]
    }
    puts "freeze: [dict size $::frozen_clock_cells] cells on clock nets kept in place"
}

# Legalize with the frozen clock cells locked
proc place_around_clocks {} {
    set block [ord::get_db_block]
    set locked {}
    dict for {name master} $::frozen_clock_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getMaster] ne $master} continue
        set status [$inst getPlacementStatus]
        if {$status in {PLACED LEGAL_PLACED}} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst $status
        }
    }
    detailed_placement
    foreach {inst status} $locked {
        $inst setPlacementStatus $status
    }
}
