# Flat timing across the hierarchy

set measure_name flat_timing
source [file join [file dirname [info script]] common.tcl]
if {$measure_level ne "tourmaline_bfe"} {
    error "flat_timing: the flat design is the top with its lanes"
}
load_flat_design
read_mode_constraints

# Give axi_clk its source latency in shift
# test_mode holds the clock gate's enable high, and OpenSTA then disables the
# gate's clock arc, so the shift SDC's axi_clk, generated on the gate's
# output, would start without the tree above the gate, about 300 ps early,
# and every path between axi_clk and scan_clk would read that much off. The
# gate's input arrival plus its own delay at this corner stands in, as in the
# flow's hold and ECO stages; sign-off times such gates itself.
if {$measure_mode eq "shift"} {
    set gate_in [get_pins -hierarchical *u_axi_gate*/CLK]
    set gate_out [get_pins -hierarchical *u_axi_gate*/GCLK]
    if {[llength $gate_in] != 1 || [llength $gate_out] != 1} {
        error "flat_timing: the axi_clk gate's CLK and GCLK pins are not found once each"
    }
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [$gate_in vertices] 0] rise]
    # The session has one corner, whatever its name
    if {![dict exists $arrivals scan_clk] || [dict size [dict get $arrivals scan_clk]] != 1} {
        error "flat_timing: scan_clk has no rising arrival of one corner at the axi_clk gate ($arrivals)"
    }
    set gate_arrival [sta::time_sta_ui [lindex [dict values [dict get $arrivals scan_clk]] 0]]
    set gate_delay 0.0
    foreach edge [get_timing_edges -from $gate_in -to $gate_out] {
        set gate_delay [expr {max($gate_delay, [get_property $edge delay_max_rise])}]
    }
    if {$gate_delay <= 0.0} {
        error "flat_timing: no delay through the axi_clk gate"
    }
    set_clock_latency -source [expr {$gate_arrival + $gate_delay}] [get_clocks axi_clk]
    puts [format "flat_timing: axi_clk source latency %.1f ps in shift (gate input %.1f ps, gate %.1f ps)" \
        [expr {$gate_arrival + $gate_delay}] $gate_arrival $gate_delay]
}

# Apply each lane's own crossing exceptions
# The top's SDC sees the lanes as blocks, so flat it would time the lanes'
# synchronizer first stages and buffer storage as synchronous paths. The same
# bounds as the lane's functional SDC are set on each lane's copies.
# In shift one clock, scan_clk, drives both of a lane's trees: the rx tree
# through the lane's scan_clk pin and the core tree through the top's trunk,
# about 230 ps apart at FF. The crossings' ends are D pins, which no flop
# captures in shift (scan_en is 1 by the shift SDC's case analysis, so every
# scan flop takes SI), and no chain runs from one of a lane's domains into
# the other (the scan chain check). The same crossing ends therefore get the
# same bounds in shift, named by pin since both trees carry scan_clk there.
set lanes [get_cells -quiet u_lane*]
if {![llength $lanes]} {
    error "flat_timing: no lane instance found"
}
foreach lane $lanes {
    set name [get_full_name $lane]
    set index [string range $name [string length u_lane] end]
    if {$measure_mode eq "func"} {
        set rx_clock [get_clocks rx_clk$index]
        set core_clock [get_clocks core_clk]
    } else {
        set rx_clock [get_clocks scan_clk]
        set core_clock [get_clocks scan_clk]
    }
    set core_first_stages {}
    set rx_first_stages {}
    set storage {}
    set storage_reads {}
    foreach pin [all_registers -data_pins] {
        set pin_name [get_full_name $pin]
        if {![string match $name/*.stage1_q*/D $pin_name]} continue
        set lane_pin [string range $pin_name [string length $name/] end]
        # The rx reset synchronizer and the core-to-rx levels are rx
        # flops, every other first stage is a core flop.
        if {[string match u_frontend.u_rx_* $lane_pin] || [string match u_frontend.u_write.*_sync* $lane_pin]} {
            lappend rx_first_stages $pin
        } else {
            lappend core_first_stages $pin
        }
    }
    foreach cell [all_registers -cells] {
        set cell_name [get_full_name $cell]
        if {[string match $name/*.u_store.* $cell_name]} {
            lappend storage $cell
        }
        if {[string match $name/u_frontend.u_read.read_data_q* $cell_name] \
                || [string match $name/u_frontend.u_read.sos_q* $cell_name]} {
            lappend storage_reads $cell
        }
    }
    if {![llength $core_first_stages] || ![llength $rx_first_stages] || ![llength $storage] \
            || ![llength $storage_reads]} {
        error "flat_timing: $name has no synchronizer first stage on one of its sides, no buffer storage or no reader of it"
    }
    if {$measure_mode eq "func"} {
        # Check the split against the clocks
        set rx_pins {}
        foreach pin [all_registers -clock $rx_clock -data_pins] {
            lappend rx_pins [get_full_name $pin]
        }
        foreach pin $core_first_stages {
            if {[lsearch -exact $rx_pins [get_full_name $pin]] >= 0} {
                error "flat_timing: [get_full_name $pin] is taken for a core first stage but is clocked by rx_clk$index"
            }
        }
        foreach pin $rx_first_stages {
            if {[lsearch -exact $rx_pins [get_full_name $pin]] < 0} {
                error "flat_timing: [get_full_name $pin] is taken for an rx first stage but is not clocked by rx_clk$index"
            }
        }
    }
    set_max_delay 700 -ignore_clock_latency -from $rx_clock -to $core_first_stages
    set_false_path -hold -from $rx_clock -to $core_first_stages
    set_max_delay 700 -ignore_clock_latency -from $core_clock -to $rx_first_stages
    set_false_path -hold -from $core_clock -to $rx_first_stages
    set_max_delay 1300 -ignore_clock_latency -from $storage -to $storage_reads
    set_false_path -hold -from $storage -to $storage_reads
    puts "flat_timing: $name crossings bounded in $measure_mode ([llength $core_first_stages] core and [llength $rx_first_stages] rx first stages, [llength $storage] storage registers read by [llength $storage_reads])"
}
check_annotation

# Prove the scan inputs' functional exception
# The functional SDC takes the setup paths from scan_in off, because scan_en
# is held low there and deselects the SI pins they reach. Every endpoint that
# a scan input reaches must therefore be an SI pin whose flop has SE at 0.
if {$measure_mode eq "func"} {
    set scan_ports [get_ports scan_in*]
    set ends [find_timing_paths -from $scan_ports -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    set deselected 0
    set other {}
    foreach end $ends {
        set pin [get_property $end endpoint]
        set name [get_full_name $pin]
        set select [regsub {/SI$} $name /SE]
        if {$select ne $name && [sta::pin_sim_logic_value [get_pins $select]] eq "0"} {
            incr deselected
        } else {
            lappend other $name
        }
    }
    limit [expr {$deselected >= [llength $scan_ports] && ![llength $other]}] \
        "scan inputs reach $deselected SI pins with SE at 0 and [llength $other] other endpoints in func (at least [llength $scan_ports] and 0)"
    foreach name [lrange $other 0 9] {
        puts "flat_timing: scan input reaches $name"
    }
}

# Time the corner's own checks
# Setup is judged at SS and hold at FF. The other check of the corner is
# printed for reference only.
set judged [expr {$measure_corner eq "SS" ? "max" : "min"}]
foreach min_max {max min} {
    set check [expr {$min_max eq "max" ? "setup" : "hold"}]
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
    set text [format "%s WNS %.1f ps, TNS %.1f ps in %s at %s" $check $worst $total $measure_mode $measure_corner]
    if {$min_max eq $judged} {
        limit [expr {$worst >= 0.0}] "$text (at least 0)"
    } else {
        puts "flat_timing: $text, not judged at this corner"
    }
}

# Write the worst paths
set report $::env(MEASURE_OUT)/flat_timing_${measure_mode}_${measure_corner}_paths.txt
report_checks -path_delay $judged -group_path_count 20 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
puts "flat_timing: worst paths in $report"

# Measure core_clk across the hierarchy
if {$measure_mode eq "func"} {
    clock_tree_checks [get_clocks core_clk] 0
}

finish
