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
